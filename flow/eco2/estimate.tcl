source [file join [file dirname [info script]] patch.tcl]
set root [file normalize [file join [file dirname [info script]] .. ..]]
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(ESTIMATE_CORNER)

proc only {pattern} {
  set found [glob -nocomplain $pattern]
  if {[llength $found] != 1} { error "expected one file for $pattern, found [llength $found]" }
  return [lindex $found 0]
}

# LIBRARIES OF ONE CORNER
# Sign-off reads its own copies of the sequential views, so they come from its liberty folder.
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    if {$group eq "SEQ"} {
      read_liberty [only $::env(ESTIMATE_LIBERTY)$kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_$version.lib]
    } else {
      read_liberty [only $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz]
    }
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} { read_liberty [only $kit/$macro.lib] }

# RELEASE DATABASE, SIGN-OFF CONSTRAINTS AND PARASITICS
read_db $::env(ESTIMATE_DB)
set block [ord::get_db_block]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [expr {$corner eq "FF" ? "fast" : "slow"}] SIGNOFF_MODE func] {
  set ::env($name) $value
}
set ::clock_tree_built 1
set here [pwd]
cd $root
source constraints/func.sdc
cd $here
read_spef $::env(ESTIMATE_PARASITICS)/$corner.spef

# PATHS
# Endpoints of the new paths, and the worst path through each gate whose output net gains a load. ECO 2's unless the
# make target names those of another ECO.
set endpoints {u_row_store.u_ram_lo/wdata_in[54] spare_16_SDFHx1_0/D spare_16_SDFHx1_2/D spare_16_SDFHx1_0/SI
  spare_16_SDFHx1_2/SI u_probe_engine.u_dispatch.probe_count[6]$_SDFFE_PP0P_/SI}
set throughs {_85424_/Y _75822_/Y place5817/Y place7936/Y _53476_/Y}
if {[info exists ::env(ESTIMATE_ENDPOINTS)] && $::env(ESTIMATE_ENDPOINTS) ne ""} {
  set endpoints $::env(ESTIMATE_ENDPOINTS)
  set throughs $::env(ESTIMATE_THROUGHS)
}

proc report_slacks {tag} {
  foreach endpoint $::endpoints {
    set pin [get_pins $endpoint]
    puts [format "SLACK %-8s %-58s setup %8.1f hold %8.1f" $tag $endpoint \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  foreach through $::throughs {
    foreach delay {max min} {
      set path [find_timing_paths -through [get_pins $through] -path_delay $delay -group_path_count 1]
      puts [format "THROUGH %-8s %-12s %s %8.1f %s" $tag $through $delay [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}

report_slacks signoff
source $::env(ESTIMATE_PLATFORM)/setRC.tcl
estimate_parasitics -placement
report_slacks before
eco2_apply_patch $block $::env(ESTIMATE_PATCH)
estimate_parasitics -placement
report_slacks after

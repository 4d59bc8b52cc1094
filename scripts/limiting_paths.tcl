set root [file normalize [file join [file dirname [info script]] ..]]
set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit $flow/platforms/asap7/lib/NLDM
set db $::env(PATHS_DB)
set stage $::env(PATHS_STAGE)
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
set mode [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]
set liberty [expr {[info exists ::env(PATHS_LIBERTY)] ? $::env(PATHS_LIBERTY) : "$root/build/signoff/mandola/liberty"}]
set platform [expr {[info exists ::env(PATHS_PLATFORM)] ? $::env(PATHS_PLATFORM) : "$root/build/platform/asap7_m7"}]
if {$stage ni {place grt}} { error "PATHS_STAGE is place or grt, not $stage" }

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
      read_liberty [only $liberty$kit/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_$version.lib]
    } else {
      read_liberty [only $kit/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib.gz]
    }
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty [only $kit/$macro.lib]
}

# DATABASE AND WIRE ESTIMATES
read_db $db
source $platform/setRC.tcl
# As the tree stage sets it
set_wire_rc -clock -layer M5

proc constrain {mode} {
  global root corner stage
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [expr {$corner eq "FF" ? "fast" : "slow"}] SIGNOFF_MODE $mode] {
    set ::env($name) $value
  }
  set ::clock_tree_built [expr {$stage ne "place"}]
  set here [pwd]
  cd $root
  source $root/constraints/$mode.sdc
  cd $here
  if {$stage eq "place"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc place {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    set box [[lindex [[[ord::get_db_block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  lassign [$term getAvgXY] found x y
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# One path through its pins: slack, cells, cell and wire delay, and the Manhattan length from pin to pin. The launching
# register counts as a cell, with its clock to output delay taken from the clock arrival in the full report.
# A report frees the timer's path ends, so the report comes first.
proc walk {label from to} {
  sta::redirect_string_begin
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  set ends [find_timing_paths -path_delay max -from $from -to $to]
  if {![llength $ends]} { error "$label: no path" }
  set end [lindex $ends 0]
  set start [get_full_name [get_property $end startpoint]]
  regsub {/[^/]+$} $start {} register
  set launch ""
  foreach line [split $text \n] {
    if {[string first "$register/CLK " $line] >= 0} {
      set launch [expr {[lindex $line end-3] * 1e-12}]
      break
    }
  }
  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  set length 0.0
  set previous {}
  set last_time $launch
  set rows {}
  foreach point [get_property $end points] {
    set pin [$point pin]
    set time [$point arrival]
    lassign [place $pin] x y
    if {[llength $previous]} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set term [sta::sta_to_db_pin $pin]
    set output [expr {$term ne "NULL" && [$term isOutputSignal]}]
    if {$last_time ne ""} {
      if {$output} {
        set cell_delay [expr {$cell_delay + $time - $last_time}]
        incr cells
      } else {
        set wire_delay [expr {$wire_delay + $time - $last_time}]
      }
    }
    set master [expr {$term eq "NULL" ? "port" : [[[$term getInst] getMaster] getName]}]
    lappend rows [format "    %-72s %-26s %7.1f %7.1f %8s" [get_full_name $pin] $master $x $y [ps $time]]
    set previous [list $x $y]
    set last_time $time
  }
  puts [format "PATH  %-10s slack %7.1f ps  length %6.1f um  cells %2d  cell %6s ps  wire %6s ps  %s -> %s" $label \
    [get_property $end slack] $length $cells [ps $cell_delay] [ps $wire_delay] $start [get_full_name [get_property $end endpoint]]]
  puts [join $rows \n]
}

# PATHS
constrain $mode
set_cmd_units -time ps -capacitance fF
if {$mode eq "func" && $corner eq "SS"} {
  walk reset [get_pins u_noc_reset_sync.u_second/CLK] [get_ports {m_axis_tdata[127]}]
  walk reset_any [get_pins u_noc_reset_sync.u_second/CLK] [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
  # With a multiplexer for each port (RTL freeze, completion split) the owner no longer reaches the write data, and
  # that absence is reported, not taken for a pass of the path.
  set owners [get_pins -of_objects [get_cells {u_probe_engine.u_context_array.u_completion.owner_head_q[*]*}] -filter "name == CLK"]
  set write_data [get_pins {u_row_store.u_ram_*/wdata_in[*]}]
  if {[llength [find_timing_paths -path_delay max -from $owners -to $write_data]]} {
    walk owner [get_pins -of_objects [get_cells {u_probe_engine.u_context_array.u_completion.owner_head_q[3]*}] -filter "name == CLK"] \
      [get_pins {u_row_store.u_ram_hi/wdata_in[3]}]
    walk owner_any $owners $write_data
  } else {
    puts "PATH  owner_any  none: no timed path from owner_head_q to the row store's write data"
  }
  walk row_mask_any [get_pins -of_objects [get_cells {u_probe_engine.u_context_array.u_completion.row_mask_q[*]*}] -filter "name == CLK"] \
    $write_data
  walk write_any [all_registers -clock_pins] $write_data
}

# WORST PATHS
puts "WORST $mode $corner $stage setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps"
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1

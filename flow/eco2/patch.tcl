# NETLIST PATCH
# Each line of the patch takes one pin to a net, and a net that the block lacks is created. The cell must be a spare,
# or a cell whose pin the patch names on purpose (the row store's input and the scan link). The nets that lose or gain
# a pin are returned, and so are the tie nets that the spares leave.
proc eco2_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$inst eq "NULL"} { error "eco2: no cell $name" }
  return $inst
}

proc eco2_apply_patch {block patch} {
  set changed {}
  set channel [open $patch]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} { error "eco2: cannot read patch line '$line'" }
    lassign $line cell pin name
    set inst [eco2_find_inst $block $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco2: $cell has no pin $pin" }
    # Spare gates and tie nets are dont_touch, so the flag is lifted for the edit and set again after it.
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend changed [$old getName]
      set old_touch [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_touch
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    $inst setDoNotTouch $touch
    lappend changed [$net getName]
  }
  close $channel
  return [lsort -unique $changed]
}

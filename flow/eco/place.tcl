source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_START)
set block [ord::get_db_block]

# FILL
# Fill is taken out whole and put back after routing. Its cells are named by
# row and site, so fill away from the new cells comes back unchanged.
remove_fillers

# CLOCK PINS OF NEW FLOPS
# A new flop joins a leaf net of its clock that has room and a sink within
# 20 um. The others are gathered by place, at most 8 to a group, and each
# group gets a leaf buffer of its own, fed from the trunk net of the nearest
# leaf buffer of that clock, so that the new sinks see the same number of
# buffers as their neighbours.
source $::env(ECO_EDITS)
set max_fanout $::env(ECO_MAX_FANOUT)
set units [$block getDbUnitsPerMicron]
set reach [expr { 20 * $units }]
set classes [dict create]
foreach entry $eco_classes {
  lassign $entry index names
  dict set classes $index [lsearch -all -inline -not [lmap name $names { $block findNet $name }] NULL]
}
set waiting [dict create]
set joined 0
foreach entry $eco_cells {
  lassign $entry name master_name pins
  set inst [$block findInst $name]
  foreach pair $pins {
    lassign $pair pin spec
    set iterm [$inst findITerm $pin]
    if { [lindex $spec 0] != "class" || [[$iterm getMTerm] getSigType] != "CLOCK" || [$iterm getNet] != "NULL" } {
      continue
    }
    lassign [eco_center $inst] x y
    set index [lindex $spec 1]
    set net [eco_pick_net [dict get $classes $index] $x $y 1 $max_fanout]
    if { $net != "NULL" && [eco_net_distance $net $x $y] <= $reach } {
      $iterm connect $net
      eco_touch $net
      incr joined
    } else {
      dict lappend waiting $index [list $iterm $x $y]
    }
  }
}

set buffers 0
dict for {index sinks} $waiting {
  set sinks [lsort -integer -index 1 $sinks]
  for { set first 0 } { $first < [llength $sinks] } { incr first $max_fanout } {
    set group [lrange $sinks $first [expr { $first + $max_fanout - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr { $sum_x + [lindex $sink 1] }]
      set sum_y [expr { $sum_y + [lindex $sink 2] }]
    }
    set x [expr { $sum_x / [llength $group] }]
    set y [expr { $sum_y / [llength $group] }]

    # The trunk net with room whose leaf buffer lies nearest.
    set parent "NULL"
    set leaf_buffer "NULL"
    set best 1e18
    foreach net [dict get $classes $index] {
      if { [eco_leaf_net $net] || [eco_load_count $net] >= $max_fanout } {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if { ![$load isInputSignal] || ![regexp {^sg13g2_buf} [[$cell getMaster] getName]] } {
          continue
        }
        set out [$cell findITerm X]
        if { [$out getNet] == "NULL" || ![eco_leaf_net [$out getNet]] } {
          continue
        }
        lassign [eco_center $cell] bx by
        set distance [expr { abs($bx - $x) + abs($by - $y) }]
        if { $distance < $best } {
          set best $distance
          set parent $net
          set leaf_buffer $cell
        }
      }
    }
    if { $parent == "NULL" } {
      utl::error FLW 933 "No trunk net of clock function $index has room for another leaf buffer."
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clkbuf_$buffers]
    eco_mark_cell $buffer clock
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block eco_net_clkbuf_$buffers]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf
    foreach sink $group {
      [lindex $sink 0] connect $leaf
    }
    eco_touch $parent
    eco_touch $leaf
    incr buffers
  }
}
puts "ECO: $joined new clock sinks on leaf nets nearby, $buffers new leaf buffers for the others."

# LEGALIZE THE NEW CELLS
# Every start cell is locked, so that only the new cells move, and the padding
# of the released flow applies to them.
set new_cells [eco_new_cells $block]
set held {}
foreach inst [$block getInsts] {
  if { [eco_is_new $inst] || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
set start [dict create]
foreach inst $new_cells {
  dict set start [$inst getName] [$inst getLocation]
}

set keepouts [eco_trunk_keepouts $block]
source $::env(ATR_ROOT)/flow/scripts/padding.tcl
detailed_placement
eco_remove_keepouts $keepouts
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set largest 0
set total 0
foreach inst $new_cells {
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set total [expr { $total + $move }]
  set largest [expr { max($largest, $move) }]
}
set units [$block getDbUnitsPerMicron]
puts [format "ECO: %d new cells legalized, %.1f um moved on average, %.1f um at most; %d start cells held." \
  [llength $new_cells] [expr { $total / double($units) / max(1, [llength $new_cells]) }] \
  [expr { $largest / double($units) }] [llength $held]]

write_db $::env(ECO_OUT)

source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_START)
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout $::env(ECO_MAX_FANOUT)

# FUNCTIONS OF THE LAYOUT
set classes [dict create]
foreach entry $eco_classes {
  lassign $entry index names
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      lappend nets $net
    }
  }
  if { [llength $nets] == 0 } {
    utl::error FLW 920 "No net of the layout is left for function $index ([lindex $names 0])."
  }
  dict set classes $index $nets
}

# REMOVED REGISTERS
# A removed scan flop hands its scan input on to its output net through a
# buffer, so the chain stays whole. Its functional loads lie in changed cones
# and go with the sweep.
set swept_nets {}
set bridges 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 921 "Removed register $name is not in the layout."
  }
  set scan_in "NULL"
  set output "NULL"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" && [$net getSigType] != "CLOCK" } {
      continue
    }
    if { [[$iterm getMTerm] getName] == "SCD" } {
      set scan_in $net
    } elseif { [$iterm isOutputSignal] } {
      set output $net
    }
    lappend swept_nets $net
    eco_touch $net
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  if { $scan_in != "NULL" && $output != "NULL" } {
    set bridge [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_bridge_$bridges]
    eco_mark_cell $bridge netlist
    $bridge setLocation {*}$location
    $bridge setPlacementStatus PLACED
    [$bridge findITerm A] connect $scan_in
    [$bridge findITerm X] connect $output
    incr bridges
  }
}

# NEW CELLS
# Flops are created as their scan twins, whose scan pins are joined later.
set new_nets [dict create]
proc new_net { block name } {
  set net_name $name
  set suffix 0
  while { [$block findNet $net_name] != "NULL" } {
    set net_name ${name}_eco[incr suffix]
  }
  set net [odb::dbNet_create $block $net_name]
  eco_touch $net
  return $net
}

set created {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  regsub {^sg13g2_df} $master_name sg13g2_sdf master_name
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 922 "No master $master_name for $name."
  }
  if { [$block findInst $name] != "NULL" } {
    utl::error FLW 923 "Cell $name is in the layout already."
  }
  set inst [odb::dbInst_create $block $master $name]
  eco_mark_cell $inst netlist
  foreach pair $pins {
    lassign $pair pin spec
    if { [lindex $spec 0] == "new" && [[$inst findITerm $pin] isOutputSignal] } {
      set net [new_net $block [lindex $spec 1]]
      dict set new_nets [lindex $spec 1] $net
      [$inst findITerm $pin] connect $net
    }
  }
  lappend created [list $inst $pins]
}
puts "ECO: [llength $created] cells created, [llength $eco_removed] registers removed."

# FIRST PLACES
# Each new cell starts at the mean of the pins that it meets: the cells whose
# inputs change, nets of the layout that are alone in their function, and the
# other new cells. Functions with many nets, such as a buffered reset or a
# clock, can be met almost anywhere and give no place.
set anchors [dict create]
set neighbours [dict create]
foreach item $created {
  lassign $item inst pins
  foreach pair $pins {
    lassign $pair pin spec
    if { [lindex $spec 0] == "class" } {
      set nets [dict get $classes [lindex $spec 1]]
      if { [llength $nets] == 1 } {
        set driver [[lindex $nets 0] getFirstOutput]
        if { $driver != "NULL" } {
          dict lappend anchors [$inst getName] [eco_center [$driver getInst]]
        }
      }
    } elseif { [lindex $spec 0] == "new" && [dict exists $new_nets [lindex $spec 1]] } {
      dict lappend neighbours [lindex $spec 1] $inst
    }
  }
}
foreach change $eco_changed {
  lassign $change name pin spec
  if { $name == "port" } {
    set box [[$block findBTerm $pin] getBBox]
    set point [list [$box xMin] [$box yMin]]
  } else {
    set point [eco_center [$block findInst $name]]
  }
  if { [lindex $spec 0] == "new" } {
    dict lappend neighbours [lindex $spec 1] $point
  }
}

set places [dict create]
for { set round 0 } { $round < 40 } { incr round } {
  foreach item $created {
    lassign $item inst pins
    set points {}
    if { [dict exists $anchors [$inst getName]] } {
      set points [dict get $anchors [$inst getName]]
    }
    foreach pair $pins {
      set net_name [lindex $pair 1 1]
      if { [lindex $pair 1 0] != "new" || ![dict exists $neighbours $net_name] } {
        continue
      }
      foreach other [dict get $neighbours $net_name] {
        if { [llength $other] == 2 } {
          lappend points $other
        } elseif { $other != $inst && [dict exists $places [$other getName]] } {
          lappend points [dict get $places [$other getName]]
        }
      }
    }
    if { [llength $points] > 0 } {
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr { $sum_x + [lindex $point 0] }]
        set sum_y [expr { $sum_y + [lindex $point 1] }]
      }
      dict set places [$inst getName] [list [expr { $sum_x / [llength $points] }] \
        [expr { $sum_y / [llength $points] }]]
    }
  }
}
if { [dict size $places] == 0 } {
  utl::error FLW 924 "No new cell has a place to start from."
}
set sum_x 0
set sum_y 0
dict for {name point} $places {
  set sum_x [expr { $sum_x + [lindex $point 0] }]
  set sum_y [expr { $sum_y + [lindex $point 1] }]
}
set middle [list [expr { $sum_x / [dict size $places] }] [expr { $sum_y / [dict size $places] }]]
foreach item $created {
  set inst [lindex $item 0]
  if { ![dict exists $places [$inst getName]] } {
    dict set places [$inst getName] $middle
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# CONNECTIONS
# A pin that takes a function of the layout is joined to the nearest of its
# nets that has room for one more load. A constant gets a tie cell of its own.
# The clock pins of new flops are joined in the placement step.
set ties 0
set splits 0
proc driven_net { block spec x y clock } {
  global classes new_nets max_fanout ties splits db
  switch [lindex $spec 0] {
    new {
      return [dict get $new_nets [lindex $spec 1]]
    }
    class {
      set index [lindex $spec 1]
      set net [eco_pick_net [dict get $classes $index] $x $y $clock $max_fanout]
      if { $net != "NULL" } {
        return $net
      }
      if { $clock } {
        utl::error FLW 925 "No leaf clock net of function $index has room for another load near\
          ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])."
      }
      # Every net of the function is full: its load nearest to the new pin
      # moves behind a new buffer, which then also drives the new pin.
      set net [eco_pick_net [dict get $classes $index] $x $y 0 1000]
      set nearest "NULL"
      set nearest_distance 1e18
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        lassign [eco_center [$iterm getInst]] px py
        set distance [expr { abs($px - $x) + abs($py - $y) }]
        if { $distance < $nearest_distance } {
          set nearest $iterm
          set nearest_distance $distance
        }
      }
      set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_split_$splits]
      eco_mark_cell $buffer netlist
      lassign [eco_center [$nearest getInst]] px py
      $buffer setLocation [expr { ($px + $x) / 2 }] [expr { ($py + $y) / 2 }]
      $buffer setPlacementStatus PLACED
      set split [new_net $block eco_net_split_$splits]
      incr splits
      $nearest disconnect
      $nearest connect $split
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $split
      eco_touch $net
      dict lappend classes $index $split
      return $split
    }
    const {
      set master [expr { [lindex $spec 1] ? "sg13g2_tiehi" : "sg13g2_tielo" }]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$ties]
      eco_mark_cell $tie netlist
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      set net [new_net $block eco_net_tie_$ties]
      incr ties
      foreach iterm [$tie getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $net
        }
      }
      return $net
    }
  }
  utl::error FLW 926 "Unknown source $spec."
}

foreach item $created {
  lassign $item inst pins
  lassign [eco_center $inst] x y
  foreach pair $pins {
    lassign $pair pin spec
    set iterm [$inst findITerm $pin]
    if { [$iterm isOutputSignal] } {
      continue
    }
    set clock [expr { [[$iterm getMTerm] getSigType] == "CLOCK" }]
    if { $clock && [lindex $spec 0] == "class" } {
      continue
    }
    set net [driven_net $block $spec $x $y $clock]
    $iterm connect $net
    eco_touch $net
  }
}

# SCAN ENABLE
set scan_en_nets [eco_buffered_nets [[$block findBTerm scan_en] getNet]]
foreach item $created {
  set inst [lindex $item 0]
  set enable [$inst findITerm SCE]
  if { $enable == "NULL" || [$enable getNet] != "NULL" } {
    continue
  }
  lassign [eco_center $inst] x y
  set net [eco_pick_net $scan_en_nets $x $y 0 $max_fanout]
  if { $net == "NULL" } {
    utl::error FLW 927 "No scan_en net has room near [$inst getName]."
  }
  $enable connect $net
  eco_touch $net
}

# CHANGED INPUTS
# Repair may have put buffers or delay cells in front of an input. Those that
# serve this input alone stay, and the new logic drives the first of them.
set changed 0
foreach change $eco_changed {
  lassign $change name pin spec
  if { $name == "port" } {
    set bterm [$block findBTerm $pin]
    set net [$bterm getNet]
    set head "NULL"
    set box [$bterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 928 "Changed register $name is not in the layout."
    }
    set head [$inst findITerm $pin]
    set net [$head getNet]
    lassign [eco_center $inst] x y
  }
  while { $net != "NULL" && [eco_load_count $net] == 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set head [[$driver getInst] findITerm A]
    set net [$head getNet]
  }
  if { $head == "NULL" } {
    utl::error FLW 929 "Port $pin is driven without a buffer, which the ECO does not rewire."
  }
  set clock [expr { [[$head getMTerm] getSigType] == "CLOCK" }]
  set new [driven_net $block $spec $x $y $clock]
  $head disconnect
  $head connect $new
  eco_touch $net
  eco_touch $new
  lappend swept_nets $net
  incr changed
}
puts "ECO: $changed inputs of released cells rewired."

# SWEEP
# Cells left without loads go, and then the cells that fed only them. Antenna
# diodes on a dead net go with it.
set swept 0
set queue [lsort -unique [lmap net $swept_nets { $net getName }]]
while { [llength $queue] > 0 } {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if { $net == "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set live 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] != "sg13g2_antennanp" } {
      set live 1
    }
  }
  if { $live } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    if { [regexp {^sg13g2_(s?df|s?lgcp|dl[hl])} [[$inst getMaster] getName]]
         || [[$inst getMaster] getType] == "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net } {
        set driver "busy"
      }
    }
    if { $driver == "busy" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        eco_touch [$iterm getNet]
        lappend queue [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr swept
  }
  odb::dbNet_destroy $net
}
puts "ECO: $swept cells swept."

write_db $::env(ECO_OUT)

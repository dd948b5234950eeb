# TRUNK CLEARANCE AFTER THE ANTENNA CURE
# The antenna cure of the flow's own route runs with the trunks released, and
# its bridges keep only the plain spacing from a trunk. At the 12-table top a
# scan net's Metal4 bridge came 0.31 um from the Via3 landing of a capture
# gate's trunk, in SRAM channel A. Every signal net that comes closer than
# twice the spacing to a trunk shape on a trunk layer is therefore routed again
# here, with the trunks held behind blockages as in the main pass.
set block [ord::get_db_block]
if { ![info exists ::clock_trunk_nets] || ![info exists ::clock_trunk_layers] } {
  utl::error FLW 913 "Trunk clearance runs after route_trunks.tcl, which lists the trunk nets."
}

set trunk_layers [dict create]
foreach name $::clock_trunk_layers {
  set layer [[$block getTech] findLayer $name]
  dict set trunk_layers $name [$layer getSpacing]
}
set trunk_names [dict create]
foreach name $::clock_trunk_nets {
  dict set trunk_names $name 1
}
set bucket 10000

# Shapes of a routed net on the trunk layers, vias as their landings
proc layer_boxes { net layers } {
  set boxes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $boxes
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      set name [[$shape getTechLayer] getName]
      if { [dict exists $layers $name] } {
        lappend boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      continue
    }
    set via [$shape getTechVia]
    if { $via == "NULL" } {
      continue
    }
    set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
    set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || ![dict exists $layers [$layer getName]] } {
        continue
      }
      lappend boxes [list [$layer getName] \
        [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $boxes
}

# Signal nets closer to a trunk than twice the spacing
proc crowding_nets { block trunk_names layers bucket } {
  set grid [dict create]
  dict for {name _} $trunk_names {
    foreach box [layer_boxes [$block findNet $name] $layers] {
      lassign $box layer x0 y0 x1 y1
      for { set i [expr { $x0 / $bucket }] } { $i <= $x1 / $bucket } { incr i } {
        for { set j [expr { $y0 / $bucket }] } { $j <= $y1 / $bucket } { incr j } {
          dict lappend grid $layer,$i,$j [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
  set found [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $trunk_names [$net getName]]
         || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach box [layer_boxes $net $layers] {
      lassign $box layer x0 y0 x1 y1
      set reach [expr { 2 * [dict get $layers $layer] }]
      set close 0
      for { set i [expr { ($x0 - $reach) / $bucket }] } { $i <= ($x1 + $reach) / $bucket && !$close } { incr i } {
        for { set j [expr { ($y0 - $reach) / $bucket }] } { $j <= ($y1 + $reach) / $bucket && !$close } { incr j } {
          if { ![dict exists $grid $layer,$i,$j] } {
            continue
          }
          foreach trunk [dict get $grid $layer,$i,$j] {
            lassign $trunk tx0 ty0 tx1 ty1
            set dx [expr { max(0, $tx0 - $x1, $x0 - $tx1) }]
            set dy [expr { max(0, $ty0 - $y1, $y0 - $ty1) }]
            if { $dx * $dx + $dy * $dy < $reach * $reach } {
              set close 1
              break
            }
          }
        }
      }
      if { $close } {
        dict set found [$net getName] $net
        break
      }
    }
  }
  return $found
}

set crowding [crowding_nets $block $trunk_names $trunk_layers $bucket]
if { [dict size $crowding] == 0 } {
  puts "Trunk clearance: no signal net within twice the spacing of a trunk."
  return
}
puts "Trunk clearance: [dict size $crowding] nets within twice the spacing of a trunk,\
  [join [dict keys $crowding] { }], routed again."

# REROUTE WITH THE TRUNKS HELD
foreach net [dict values $crowding] {
  odb::dbWire_destroy [$net getWire]
}
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $crowding [$net getName]] } {
    continue
  }
  $net setSpecial
  lappend held $net
}
set clearances {}
foreach name $::clock_trunk_nets {
  foreach box [layer_boxes [$block findNet $name] $trunk_layers] {
    lassign $box layer_name x0 y0 x1 y1
    set grow [dict get $trunk_layers $layer_name]
    lappend clearances [odb::dbObstruction_create $block [[$block getTech] findLayer $layer_name] \
      [expr { $x0 - $grow }] [expr { $y0 - $grow }] [expr { $x1 + $grow }] [expr { $y1 + $grow }]]
  }
}
detailed_route {*}$::env(DETAILED_ROUTE_ARGS)
foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  $net clearSpecial
}

set left [crowding_nets $block $trunk_names $trunk_layers $bucket]
if { [dict size $left] > 0 } {
  utl::error FLW 914 "Trunk clearance: [dict size $left] nets still within twice the spacing of a trunk,\
    [join [dict keys $left] { }]."
}
foreach net [dict values $crowding] {
  if { [$net getWire] == "NULL" } {
    utl::error FLW 915 "Trunk clearance: net [$net getName] was not routed again."
  }
}
puts "Trunk clearance: [dict size $crowding] nets routed again, none within twice the spacing of a trunk."

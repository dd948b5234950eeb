source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] trunk_nets.tcl]

# TRUNKS FIRST
# The router keeps a net's layers only as far as it can, and it took short
# trunk hops down to Metal2 wherever the wider spacing made the trunk layers
# dearer. The trunks are therefore routed on their own first, with the lowest
# routing layer raised to the lower trunk layer, while every other signal net
# is marked special so that the router leaves it alone. The main pass routes
# the rest around them from MIN_ROUTING_LAYER, which DETAILED_ROUTE_ARGS sets
# again because the setting stays in the design.
set block [ord::get_db_block]
set trunk_names [dict create]
foreach name $::clock_trunk_nets {
  dict set trunk_names $name 1
}
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $trunk_names [$net getName]] } {
    continue
  }
  $net setSpecial
  lappend held $net
}

# SUPPLY CLEARANCE
# The router held trunk line ends to the plain spacing from supply shapes, at
# the top 0.395 um from the Metal5 pads of the supply stacks. For the trunk
# pass each supply shape on a trunk layer gets a blockage grown by the plain
# spacing, so that the trunks keep twice that, and the blockages go once the
# trunks are routed. A supply via counts on both its layers, with the via's
# whole outline: in the 8-carrier partition of release 3.0 a Metal3 trunk ran
# 0.368 um from the Metal3 landing of a rail's via stack.
set clearances {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if { [$layer getName] ni $::clock_trunk_layers } {
          continue
        }
        set grow [$layer getSpacing]
        lappend clearances [odb::dbObstruction_create $block $layer \
          [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
          [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]]
      }
    }
  }
}

# A macro's supply pins on a trunk layer get one blockage over the pins'
# outline, grown the same way: at ATR-12's top a Metal4 trunk ran 0.32 um
# from an SRAM's VSS pin.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if { $layer != "NULL" && [$layer getName] in $::clock_trunk_layers && $layer ni $pin_layers } {
          lappend pin_layers $layer
        }
      }
    }
    set outline [$iterm getBBox]
    foreach layer $pin_layers {
      set grow [$layer getSpacing]
      lappend clearances [odb::dbObstruction_create $block $layer \
        [expr { [$outline xMin] - $grow }] [expr { [$outline yMin] - $grow }] \
        [expr { [$outline xMax] + $grow }] [expr { [$outline yMax] + $grow }]]
    }
  }
}

# A Metal5 trunk may use only the middle one of the three free tracks between
# two reserved ones, so that it keeps twice the spacing from the SoC's wire
# on the reserved track. For the trunk pass each reserved-track blockage is
# grown by the plain spacing on both sides, which takes the two tracks beside
# it.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { [$layer getName] ni $::clock_trunk_layers || [$layer getName] != "Metal5"
       || [$box yMax] - [$box yMin] != [$layer getWidth] } {
    continue
  }
  set grow [$layer getSpacing]
  lappend clearances [odb::dbObstruction_create $block $layer \
    [$box xMin] [expr { [$box yMin] - $grow }] [$box xMax] [expr { [$box yMax] + $grow }]]
}

detailed_route -bottom_routing_layer [lindex $::clock_trunk_layers 0] -droute_end_iter 64 -verbose 1

foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held {
  $net clearSpecial
}
puts "Clock trunks routed ahead of [llength $held] other nets, clear of [llength $clearances] supply shapes\
  and reserved tracks."

# MAIN PASS WITH THE TRUNKS HELD
# In the main pass the router met the trunks' double spacing on long runs but
# brought other wires to the plain spacing of trunk wires near pins and of
# short trunk jogs, and it moved some trunks down to Metal2 and Metal3 to make
# way for other nets. The routed trunks are therefore marked special for the
# main pass, so that they stay as routed, and each trunk shape on a trunk
# layer gets a blockage grown by the plain spacing, so that other wires keep
# twice that. The flow's own route that follows then finds every net routed,
# with the trunks ordinary nets again and the blockages gone.
set trunk_layers [dict create]
foreach name $::clock_trunk_layers {
  set layer [[$block getTech] findLayer $name]
  dict set trunk_layers $name [list $layer [$layer getSpacing]]
}
set clearances {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach name $::clock_trunk_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    utl::error FLW 912 "Clock trunk $name has no wire after the trunk pass."
  }
  set boxes {}
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { ![$shape isVia] } {
      lappend boxes [list [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      continue
    }
    set via [$shape getTechVia]
    if { $via == "NULL" } {
      continue
    }
    set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
    set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  foreach box $boxes {
    lassign $box layer_name x0 y0 x1 y1
    if { ![dict exists $trunk_layers $layer_name] } {
      continue
    }
    lassign [dict get $trunk_layers $layer_name] layer grow
    lappend clearances [odb::dbObstruction_create $block $layer \
      [expr { $x0 - $grow }] [expr { $y0 - $grow }] [expr { $x1 + $grow }] [expr { $y1 + $grow }]]
  }
  $net setSpecial
}
puts "Clock trunks held for the main pass: [llength $::clock_trunk_nets] nets,\
  [llength $clearances] clearance blockages."

set main_pass_args {}
if { [info exists ::main_pass_args] } {
  set main_pass_args $::main_pass_args
}
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) {*}$main_pass_args

foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}
foreach name $::clock_trunk_nets {
  [$block findNet $name] clearSpecial
}
puts "Clock trunks released after the main pass."

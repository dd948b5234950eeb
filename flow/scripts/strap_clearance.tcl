# TREE CELLS CLEAR OF SUPPLY STRAPS
# A pin under a supply strap on the lower trunk layer cannot take its via
# stack straight up to that layer, so the router stepped out from under the
# strap on the layer below, further from the pin than pin access reaches.
# Every cell on a trunk net that lies under such a strap, grown by the room
# for a via pad and its spacing, moves sideways to the nearer free side. The
# cells are locked while the stage legalizes the rest around them, and the
# move is repeated for any that legalization put back. It runs after the tree
# and again after the repairs of global routing.
proc clear_supply_straps { } {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  set units [$block getDbUnitsPerMicron]
  set strap_layer [[$block getTech] findLayer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]]
  set strap_room [expr { round(0.5 * $units) }]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] == $strap_layer
             && [$box yMax] - [$box yMin] > 10 * ([$box xMax] - [$box xMin]) } {
          lappend straps [list [expr { [$box xMin] - $strap_room }] [$box yMin] \
            [expr { [$box xMax] + $strap_room }] [$box yMax]]
        }
      }
    }
  }
  set moved {}
  set taken [dict create]
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != $rule } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] != "CORE" || [$inst getPlacementStatus] == "LOCKED" } {
        continue
      }
      set box [$inst getBBox]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        if { [$box xMax] <= $sx0 || [$box xMin] >= $sx1 || [$box yMax] <= $sy0 || [$box yMin] >= $sy1 } {
          continue
        }
        set width [expr { [$box xMax] - [$box xMin] }]
        set west [expr { $sx0 - $width }]
        set east $sx1
        set step -$site
        set x $west
        if { $east - [$box xMin] < [$box xMin] - $west } {
          set step $site
          set x $east
        }
        set x [expr { [$core xMin] + (($x - [$core xMin]) / $site) * $site }]
        if { $x < $sx1 && $x + $width > $sx0 } {
          set x [expr { $x + $site }]
        }
        # Two moved cells of one row must not overlap, since both are locked.
        set row [$box yMin]
        while { [dict exists $taken $row] } {
          set clear 1
          foreach span [dict get $taken $row] {
            if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } {
              set clear 0
            }
          }
          if { $clear } {
            break
          }
          set x [expr { $x + $step }]
        }
        dict lappend taken $row [list $x [expr { $x + $width }]]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        lappend moved $inst
        break
      }
    }
  }
  return $moved
}

proc legalize_clear_of_straps { } {
  for { set round 1 } { $round <= 4 } { incr round } {
    set moved [clear_supply_straps]
    detailed_placement
    foreach inst $moved {
      $inst setPlacementStatus PLACED
    }
    puts "Clock trunks: round $round moved [llength $moved] cells clear of supply straps."
    if { [llength $moved] == 0 } {
      return
    }
  }
  utl::error FLW 913 "Tree cells still lie under supply straps after four rounds."
}

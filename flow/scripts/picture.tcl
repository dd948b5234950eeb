set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
if { $::env(LEVEL) == "atr_top" } {
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
  read_lef $::env(PART_LEF)
}
read_def $::env(DEF)

# Cells and macros only. The session is thrown away, so the supply mesh, the
# supply pins, the rows and the reserved-track blockages, which would hide the placement, are
# taken out of it before drawing.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach obstruction [$block getObstructions] {
  if { [[$obstruction getBBox] getDY] < 1000 } {
    odb::dbObstruction_destroy $obstruction
  }
}
# An ECO's picture may keep only the cells named in a file (ONLY_CELLS, one
# name a line) with the wires of their nets, over the macros and partitions,
# and show an area of the die (AREA, x0 y0 x1 y1 in um).
if { [info exists ::env(ONLY_CELLS)] && $::env(ONLY_CELLS) != "" } {
  set names {}
  set list [open $::env(ONLY_CELLS)]
  foreach name [split [string trim [read $list]] "\n"] {
    dict set names $name 1
  }
  close $list
  set kept_nets {}
  set kept 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [dict exists $names [$inst getName]] } {
      incr kept
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" } {
          dict set kept_nets [$net getName] 1
        }
      }
    } else {
      odb::dbInst_destroy $inst
    }
  }
  if { $kept != [dict size $names] } {
    puts "picture: [dict size $names] cells named, $kept found in the layout"
    exit 1
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire != "NULL" && ![dict exists $kept_nets [$net getName]] } {
      odb::dbWire_destroy $wire
    }
  }
}
if { [info exists ::env(AREA)] && $::env(AREA) != "" } {
  save_image -area $::env(AREA) -resolution $::env(UM_PER_PIXEL) $::env(IMAGE)
} else {
  save_image -resolution $::env(UM_PER_PIXEL) $::env(IMAGE)
}

source [file join [file dirname [info script]] common.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
puts "ECO: before repair, setup [eco_slack max] ns, hold [eco_slack min] ns (placement estimate)."

# REPAIR OF THE NEW LOGIC ONLY
# Start cells and the nets that the ECO left alone are held, so repair can
# only size the new cells and buffer the new and changed nets.
set held_cells {}
foreach inst [$block getInsts] {
  if { ![eco_is_new $inst] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [odb::dbProperty_find $net eco_touched] == "NULL" && ![$net isDoNotTouch] && ![$net isSpecial] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts "ECO: after repair, setup [eco_slack max] ns, hold [eco_slack min] ns (placement estimate)."

# SHIFT MODE HOLD
# As after the released tree, the reset ports' functional exceptions go before
# the shift constraints are read, and shift paths get their own hold margin.
foreach port $::env(SHIFT_HOLD_PORTS) {
  unset_path_exceptions -from [get_ports $port]
}
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
puts "ECO: shift mode hold [eco_slack min] ns after repair."

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Cells and nets that repair added belong to the ECO.
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    eco_mark_cell $inst repair
    incr added
  }
}
foreach net [$block getNets] {
  if { ![dict exists $nets_before [$net getName]] } {
    eco_touch $net
  }
  foreach iterm [$net getITerms] {
    if { [odb::dbProperty_find [$iterm getInst] eco] != "NULL"
         && [[odb::dbProperty_find [$iterm getInst] eco] getValue] == "repair" } {
      eco_touch $net
    }
  }
}

# LEGALIZE
# Repair cells are legalized with every start cell locked, and tree cells on
# a trunk net leave the supply straps as in the released flow.
set held {}
foreach inst [$block getInsts] {
  if { [eco_is_new $inst] || [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
set keepouts [eco_trunk_keepouts $block]
source $::env(ATR_ROOT)/flow/scripts/padding.tcl
source $::env(ATR_ROOT)/flow/scripts/strap_clearance.tcl
legalize_clear_of_straps
eco_remove_keepouts $keepouts
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

puts "ECO: $added repair cells."

write_db $::env(ECO_OUT)

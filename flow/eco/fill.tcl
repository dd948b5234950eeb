source [file join [file dirname [info script]] common.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# FILL
# The fill cells are named by row and site, so every gap that the ECO left
# alone gets back the fill of the released layout.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CONSTRAINTS OF THE ECO'D LAYOUT
# The port budgets count from registers near the mean clock arrival, which
# the constraints find again on the ECO'd tree.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

set new_cells 0
set touched [llength [eco_touched_nets $block]]
foreach inst [eco_new_cells $block] {
  incr new_cells
}
puts "ECO: $new_cells cells added, $touched nets routed again."
write_db $::env(ECO_OUT)

# The global-route stage's netlist and its wires estimated from the global
# routes, written beside the stage's database, so that the flat timing check
# can read a level before detailed routing (LAYOUT_STAGES=5_1_grt).
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
write_verilog $::env(RESULTS_DIR)/5_1_grt.v

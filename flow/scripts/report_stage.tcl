set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set views $::env(ATR_BUILD)/atr_part/abstract
set stage $::env(STAGE)

# CORNERS
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
if { $::env(LEVEL) == "atr_top" } {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
  read_liberty -corner slow $views/atr_part_func_slow.lib
  read_liberty -corner fast $views/atr_part_func_fast.lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# A routed stage is extracted, an earlier one estimated from placement.
if { [string match 5_* $stage] || [string match 6_* $stage] } {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# SUMMARY
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only
}
report_clock_skew
report_clock_min_period

# PATHS
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {fanout cap} -digits 3
report_checks -path_delay min -corner fast -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

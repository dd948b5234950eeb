set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if { $::env(LEVEL) == "atr_top" } {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty $::env(ATR_BUILD)/atr_part/abstract/atr_part_func_slow.lib
}
set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "3_place" }]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_units
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

# PATHS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap} -digits 3
report_checks -path_delay min -group_path_count 2 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(RESULTS_DIR)/$stage.def

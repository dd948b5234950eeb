# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!?$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps are the block's supply pins. Metal4 straps under every
# TopMetal1 stripe tie the rails together, as in the partitions.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal4 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6 \
  -extend_to_boundary

# The TopMetal2 straps over the partitions reach the rest of the grid only
# through TopMetal1 stripes outside the partitions. The pattern's first VSS
# stripe lies in the west margin, but its VDD stripes may all fall on
# partitions, as they do with 791.28 um partitions at 8 carriers. One more
# VDD strap in the west margin joins them at any partition width.
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 4.44 -number_of_straps 1 \
  -nets VDD -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# SRAMS
# The Metal5 straps over the macros are drawn by power_vias.tcl, which places
# them between the reserved tracks by absolute position. Until then the
# generator's own check reports the macros' supply pins as unconnected. The
# check at the end of power_vias.tcl is the one that counts.

# PARTITIONS
# The partitions bring their supplies up to TopMetal1 pins, joined from TopMetal2.
define_pdn_grid -name part -macro -cells atr_part -voltage_domains CORE -halo {0 0}
add_pdn_connect -grid part -layers {TopMetal1 TopMetal2}

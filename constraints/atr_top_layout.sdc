# The layout is timed and repaired in functional mode with scan_en left free.
set ::atr_sdc_layout 1
source [file join [file dirname [info script]] atr_top_func.sdc]

# INPUT HOLD MARGIN
# Flat timing reads hold from the clk inputs up to 0.2 ns shorter than the
# top's own session, because its mean clock arrival is taken over the
# partitions' registers as well and their real clock load slows the top's
# tree. The layout therefore repairs these inputs against a minimum delay that
# much earlier. Sign-off reads atr_top_func.sdc without it.
set_input_delay {*}$outside -min -0.2 [get_ports {samp_* axi_phase scan_in*}]

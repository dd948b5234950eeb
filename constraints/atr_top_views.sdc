# The top's timing views and hand-off constraints are written one mode and one
# corner at a session, each from that mode's constraints without the port
# driver. MODE in the environment names the mode (func or shift), or merged for
# a half of the model that serves both modes.
set ::atr_sdc_views 1

# MERGED MODEL
# Each half is written from its own mode's constraints with scan_en free, so
# that it holds the arcs of both values of scan_en, and the halves differ only
# where scan_mode bypasses the reset synchronizers. SCAN_MODE selects the half.
# The shift half keeps that mode's reset checks, since there the reset ports
# reach the flops directly.
if {$::env(MODE) ne "merged"} {
    source [file join [file dirname [info script]] atr_top_$::env(MODE).sdc]
} elseif {$::env(SCAN_MODE)} {
    source [file join [file dirname [info script]] atr_top_shift.sdc]
    unset_case_analysis [get_ports scan_en]
} else {
    set ::atr_sdc_layout 1
    source [file join [file dirname [info script]] atr_top_func.sdc]
}

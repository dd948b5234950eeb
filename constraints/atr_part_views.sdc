# The partition's timing views are written one mode and one corner at a
# session, each from that mode's constraints without the port driver. MODE in
# the environment names the mode (func or shift), or merged for a half of the
# view that the top reads in both modes.
set ::atr_sdc_views 1

# MERGED VIEW
# Each half is timed as the layout is, with scan_en free, so that the view
# holds the arcs of both values of scan_en. SCAN_MODE holds scan_mode low in
# one half and high in the other, and the arcs on which the halves differ are
# kept under their own value of scan_mode. One extraction cannot serve both
# modes, because with scan_mode free or high the reset bypass tree stands
# behind rst_n in functional mode too, and with it low shift mode loses it.
if {$::env(MODE) eq "merged"} {
    set ::atr_sdc_layout 1
    source [file join [file dirname [info script]] atr_part_func.sdc]
    set_case_analysis $::env(SCAN_MODE) [get_ports scan_mode]
} else {
    source [file join [file dirname [info script]] atr_part_$::env(MODE).sdc]
}

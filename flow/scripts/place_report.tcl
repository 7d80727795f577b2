# Placement report: slack at SS, each bank's read cycle and the congestion estimate

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT_FILE) w]
puts $out "stage [file rootname [file tail $::env(REPORT_ODB)]]"
puts $out [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# cells by threshold voltage
set flavours [dict create L 0 R 0 SL 0]
set std_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        dict incr flavours $flavour
        incr std_cells
    }
}
puts $out "cells $std_cells lvt [dict get $flavours L] rvt [dict get $flavours R] slvt [dict get $flavours SL]"
puts $out [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavours SL] / $std_cells}]]

# Read cycle of each macro: from its clock through the read data to the next register,
# and into it: the read address (and enable) from the register before it.
proc worst_from {pins} {
    set paths [find_timing_paths -from $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}
proc worst_to {pins} {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return "none"
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

foreach master {fakeregfile_64x64 fakeram7_64x256} {
    foreach cell [get_cells * -filter "ref_name == $master"] {
        set name [get_full_name $cell]
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        set address [get_pins -of_objects $cell -filter "direction == input && (name =~ raddr* || name =~ ren* || name =~ addr* || name =~ ce*)"]
        puts $out "macro $name read_data_ps [worst_from $outputs] read_address_ps [worst_to $address]"
    }
}

# worst paths
puts $out ""
report_checks -path_delay max -group_path_count 10 -format end > $::env(REPORT_FILE).paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $::env(REPORT_FILE).paths
close $out

# congestion estimate from a trial global route
set_routing_layers -signal M2-M6
check_routability -allow_congestion -report_file $::env(REPORT_FILE).congestion

# Top placement report: slack at SS, the paths by kind, utilization of the top's own area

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

# cells by threshold voltage, taps and endcaps aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flavours [dict create L 0 R 0 SL 0]
set std_cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr flavours $flavour
        incr std_cells
    }
}
puts $out "cells $std_cells lvt [dict get $flavours L] rvt [dict get $flavours R] slvt [dict get $flavours SL]"
puts $out [format "slvt_pct %.1f" [expr {100.0 * [dict get $flavours SL] / $std_cells}]]

# Utilization of the top's own placeable area. The center region lies between the two
# blockages over the shard band, the end strips outside them, and the channels fill the
# core above and below that band.
set bands {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
        lappend bands [$blockage getBBox]
    }
}
if {[llength $bands] != 2} {
    error "top_place_report: expected the two blockages of the shard band, found [llength $bands]"
}
set bands [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $bands]
set core [$block getCoreArea]
set band_bottom [[lindex $bands 0] yMin]
set band_top [[lindex $bands 0] yMax]
set regions [dict create \
    center [list [[lindex $bands 0] xMax] $band_bottom [[lindex $bands 1] xMin] $band_top] \
    south_channel [list [$core xMin] [$core yMin] [$core xMax] $band_bottom] \
    north_channel [list [$core xMin] $band_top [$core xMax] [$core yMax]] \
    end_strips_west [list [$core xMin] $band_bottom [[lindex $bands 0] xMin] $band_top] \
    end_strips_east [list [[lindex $bands 1] xMax] $band_bottom [$core xMax] $band_top]]

proc overlap {box region} {
    lassign $region x1 y1 x2 y2
    set dx [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
    set dy [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# placeable area: the rows inside each region
dict for {name region} $regions {
    set row_area 0.0
    foreach row [$block getRows] {
        set row_area [expr {$row_area + [overlap [$row getBBox] $region]}]
    }
    set cell_area 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set area [overlap [$inst getBBox] $region]
        if {$area > 0} {
            set cell_area [expr {$cell_area + $area}]
            incr count
        }
    }
    dict set placeable $name $row_area
    dict set used $name $cell_area
    set scale [expr {double($dbu) * $dbu}]
    lassign $region x1 y1 x2 y2
    puts $out [format "region %s %.1f x %.1f um cells %d cell_area_um2 %.0f row_area_um2 %.0f utilization_pct %.1f" \
        $name [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] $count \
        [expr {$cell_area / $scale}] [expr {$row_area / $scale}] [expr {100.0 * $cell_area / max($row_area, 1.0)}]]
}
set total_used [tcl::mathop::+ {*}[dict values $used]]
set total_rows [tcl::mathop::+ {*}[dict values $placeable]]
puts $out [format "utilization_pct %.1f (center region, channels and end strips)" [expr {100.0 * $total_used / $total_rows}]]

# worst slack by kind of path
proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    set path [lindex $paths 0]
    format "%.1f %s -> %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}
set shard_inputs [get_pins -of_objects [get_cells u_shard*] -filter "direction == input"]
set shard_outputs [get_pins -of_objects [get_cells u_shard*] -filter "direction == output"]
puts $out "worst to_shard_inputs [worst -to $shard_inputs]"
puts $out "worst from_shard_outputs [worst -from $shard_outputs]"
puts $out "worst from_inputs [worst -from [all_inputs]]"
puts $out "worst to_outputs [worst -to [all_outputs]]"
puts $out "worst desc_ready [worst -to [get_ports desc_ready]]"
puts $out "worst alert_valid [worst -to [get_ports alert_valid]]"
puts $out "worst register_to_register [worst -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
close $out

# paths
report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORT_FILE).paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $::env(REPORT_FILE).paths
report_checks -path_delay max -to [get_ports {desc_ready alert_valid}] -group_path_count 2 -fields {fanout cap slew} >> $::env(REPORT_FILE).paths

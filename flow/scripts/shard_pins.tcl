# Shard pin placement, in the R0 frame (west is the outer edge, east faces the center)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The flow sources hooks inside a procedure, so what the procedures below share is global.
set ::die_width [expr {[$die dx] / double($dbu)}]
set ::die_height [expr {[$die dy] / double($dbu)}]

# M5 tracks run north-south, M4 tracks east-west
set ::m5_offset 0.012
set ::m4_offset 0.012
set ::track 0.048

proc on_track {value offset} {
    expr {$offset + round(($value - $offset) / $::track) * $::track}
}

proc bus_bits {port} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || ([regexp {^(.*)\[\d+\]$} $name -> base] && $base eq $port)} {
            lappend names $name
        }
    }
    lsort -dictionary $names
}

proc expand {ports} {
    set names {}
    foreach port $ports {
        set bits [bus_bits $port]
        if {![llength $bits]} {
            error "shard_pins: no port $port"
        }
        lappend names {*}$bits
    }
    return $names
}

# Spread pins evenly over a span of the north or south edge, one M5 track each.
proc place_row {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / max($count - 1, 1)}]
    set y [expr {$edge eq "north" ? $::die_height : 0.0}]
    set index 0
    foreach name $names {
        set x [on_track [expr {$from + $index * $step}] $::m5_offset]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
        incr index
    }
}

# Place east and west pins in pairs at one height, so that abutting copies connect straight.
proc place_pairs {west east from to} {
    set count [llength $west]
    set step [expr {($to - $from) / max($count - 1, 1)}]
    foreach west_name $west east_name $east index [lsearch -all $west *] {
        set y [on_track [expr {$from + $index * $step}] $::m4_offset]
        place_pin -pin_name $west_name -layer M4 -location [list 0.0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
        place_pin -pin_name $east_name -layer M4 -location [list $::die_width $y] -pin_size {0.2 0.024} -force_to_die_boundary
    }
}

# source lane on the north edge, destination lane on the south edge
set lane_fields {valid has_key tick cfg payload flags set row time key}
set middle [expr {$::die_width / 2.0}]

# Each lane bus takes both halves of its edge, leaving the middle to the clock.
foreach {lane edge} {src north dst south} {
    set names [expand [lmap field $lane_fields {string cat ${lane}_ $field}]]
    lappend names ${lane}_credit
    set half [expr {[llength $names] / 2}]
    place_row [lrange $names 0 [expr {$half - 1}]] $edge [expr {0.06 * $::die_width}] [expr {$middle - 4.0}]
    place_row [lrange $names $half end] $edge [expr {$middle + 4.0}] [expr {0.94 * $::die_width}]
}

# clock at the middle of the north edge, which faces the trunk, with reset and test controls beside it
place_row {core_clk} north $middle $middle
place_row {core_rst_n test_mode} north [expr {$middle - 2.5}] [expr {$middle - 1.5}]
place_row {scan_en init_done} north [expr {$middle + 1.5}] [expr {$middle + 2.5}]

# alert chain in the upper band of the side edges, above the bank columns
set west [concat alert_in_valid alert_in_ready [expand alert_in_data]]
set east [concat alert_out_valid alert_out_ready [expand alert_out_data]]
place_pairs $west $east [expr {0.84 * $::die_height}] [expr {0.97 * $::die_height}]

# management chain and scan hops in the lower band
set west [concat [expand {mgmt_req_out_valid mgmt_req_out_hops mgmt_req_out_addr mgmt_rsp_in_valid mgmt_rsp_in_data}] [expand scan_in]]
set east [concat [expand {mgmt_req_in_valid mgmt_req_in_hops mgmt_req_in_addr mgmt_rsp_out_valid mgmt_rsp_out_data}] [expand scan_out]]
place_pairs $west $east [expr {0.03 * $::die_height}] [expr {0.16 * $::die_height}]

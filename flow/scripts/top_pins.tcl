# Top pin placement: descriptor north and alert south over the center region, register
# port, clocks, resets and test pins on the west edge

source [file join [file dirname [info script]] top_regions.tcl]

proc bus_bits {port} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || ([regexp {^(.*)\[\d+\]$} $name -> base] && $base eq $port)} {
            lappend names $name
        }
    }
    if {![llength $names]} {
        error "top_pins: no port $port"
    }
    lsort -dictionary $names
}

proc expand {ports} {
    set names {}
    foreach port $ports {
        lappend names {*}[bus_bits $port]
    }
    return $names
}

# M5 pins on the north or south edge, spread evenly over a span, one track each
proc place_row {names edge from to} {
    set step [expr {($to - $from) / max([llength $names] - 1, 1)}]
    set y [expr {$edge eq "north" ? $::die_height : 0.0}]
    set index 0
    foreach name $names {
        set x [expr {0.012 + round(($from + $index * $step - 0.012) / $::track) * $::track}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.2} -force_to_die_boundary
        incr index
    }
}

# M4 pins on the west edge, spread evenly over a span of heights
proc place_column {names from to} {
    set step [expr {($to - $from) / max([llength $names] - 1, 1)}]
    set index 0
    foreach name $names {
        set y [expr {0.012 + round(($from + $index * $step - 0.012) / $::track) * $::track}]
        place_pin -pin_name $name -layer M4 -location [list 0.0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
        incr index
    }
}

# descriptor and alert over the center region, which lies inside the middle third
set margin 2.0
set from [expr {$::center_left + $margin}]
set to [expr {$::center_right - $margin}]
if {$from < $::die_width / 3.0 || $to > 2.0 * $::die_width / 3.0} {
    error "top_pins: the center region leaves the middle third"
}
place_row [concat desc_valid [expand desc_data] desc_ready] north $from $to
place_row [concat alert_valid [expand alert_data] alert_ready] south $from $to

# West pins can only reach the center through the channels, because the shards block
# M1 to M6 and M7 runs north-south. The register requests, core clock and core reset take
# the north channel, the rest the south channel.
set north [concat reg_req reg_write [expand {reg_addr reg_wdata}] core_clk core_rst_n]
set south [concat reg_ack [expand reg_rdata] reg_clk reg_rst_n test_mode scan_en [expand {scan_in scan_out}]]
place_column $north [expr {$::shard_top + 0.5}] [expr {$::die_height - 0.5}]
place_column $south 0.5 [expr {$::shard_bottom - 0.5}]

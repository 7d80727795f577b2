# Rebank record: the read cycle of each SRAM bank of the shard at the slow corner

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        error "rebank_record: cannot read '$path'"
    }
}

# worst setup slack of the paths through the given options, or none
proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return none
    }
    format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

# libraries and layout
if {![llength $::env(REBANK_LIBS)]} {
    error "rebank_record: REBANK_LIBS is empty"
}
foreach lib $::env(REBANK_LIBS) {
    need_file $lib
    read_liberty $lib
}
need_file $::env(REBANK_ODB)
read_db $::env(REBANK_ODB)

# parasitics
if {[info exists ::env(REBANK_SPEF)] && $::env(REBANK_SPEF) ne ""} {
    need_file $::env(REBANK_SPEF)
    read_spef $::env(REBANK_SPEF)
    set parasitics $::env(REBANK_SPEF)
} elseif {[info exists ::env(REBANK_ESTIMATE)] && $::env(REBANK_ESTIMATE) eq "placement"} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source [file join [file dirname [info script]] rc.tcl]
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    error "rebank_record: give REBANK_SPEF, or REBANK_ESTIMATE=placement"
}

# A driver with no load has no wire to extract, and a tie cell's net is never timed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "rebank_record: cannot find the unannotated driver '$name'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && ![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
        continue
    }
    incr missing
}
if {$missing} {
    error "rebank_record: $missing loaded drivers have no parasitics"
}

# constraints against the built tree
set ::clock_tree_built 1
need_file $::env(REBANK_SDC)
read_sdc $::env(REBANK_SDC)
set_propagated_clock [all_clocks]

# banks
# The specification (section Memories) gives each shard sixteen sketch banks and two
# context banks on fakeregfile_64x64, and the key table on one fakeram7_64x256.
set expected [dict create fakeregfile_64x64 18 fakeram7_64x256 1]
set banks {}
set counts {}
dict for {master count} $expected {
    set cells [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
    dict set counts $master [llength $cells]
    lappend banks {*}$cells
}

# read cycle of each bank
# Read data: from the macro's clock through its outputs to the next register. Read address:
# from the register before it into the read address and enable (raddr_in and ren_in on a
# register file, addr_in and ce_in on the RAM).
set rows {}
set failed 0
foreach bank [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $banks] {
    set name [get_full_name $bank]
    set master [get_property $bank ref_name]
    set outputs [get_pins -of_objects $bank -filter "direction == output"]
    set address [get_pins -of_objects $bank -filter "direction == input"]
    set address [lmap pin $address {
        if {![regexp {^(raddr_in|ren_in|addr_in|ce_in)(\[|$)} [get_property $pin lib_pin_name]]} continue
        set pin
    }]
    if {![llength $outputs] || ![llength $address]} {
        error "rebank_record: $name has no read data or read address pins"
    }
    set data_slack [worst -from $outputs]
    set address_slack [worst -to $address]
    foreach slack [list $data_slack $address_slack] {
        if {$slack eq "none" || $slack < 0} {
            incr failed
        }
    }
    lappend rows [list $name $master $data_slack $address_slack]
}

# record
set out [open $::env(REBANK_RECORD) w]
puts $out "# Rebank record of fcor_shard: read-cycle setup slack of each SRAM bank at the slow corner (ps)."
puts $out "# Written by flow/scripts/rebank_record.tcl from [file tail $::env(REBANK_ODB)] with parasitics from [file tail $parasitics]."
if {[info exists ::env(REBANK_COMMIT)] && $::env(REBANK_COMMIT) ne ""} {
    puts $out "# Written at commit $::env(REBANK_COMMIT) of the project, in the func mode."
}
puts $out "# The macros' views are typical only with a 10% derate, so every figure is an estimate."
puts $out [format "%-52s %-18s %14s %14s" bank macro read_data_ps read_address_ps]
foreach row $rows {
    puts $out [format "%-52s %-18s %14s %14s" {*}$row]
}
set count_error 0
dict for {master count} $expected {
    puts $out [format "# %s: %d found, %d in the specification" $master [dict get $counts $master] $count]
    if {[dict get $counts $master] != $count} {
        incr count_error
    }
}
close $out

puts "rebank_record: [llength $rows] banks, $failed read-cycle figures missing or negative, $count_error macro counts off"
if {$failed || $count_error} {
    exit 1
}

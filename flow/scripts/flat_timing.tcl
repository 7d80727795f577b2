# Flat timing of the top with its six shard copies, at one corner a session

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        error "flat_timing: cannot read '$path'"
    }
}

# the worst of paths from all groups, as {slack line} pairs
proc worst_of {paths count} {
    set ranked [lmap path $paths {
        set slack [get_property $path slack]
        list $slack [format "%9.1f  %s -> %s" $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }]
    lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]
}

set corner $::env(FLAT_CORNER)
if {$corner eq "slow"} {
    set side max
    set check setup
} elseif {$corner eq "fast"} {
    set side min
    set check hold
} else {
    error "flat_timing: FLAT_CORNER is '$corner', not slow or fast"
}

# FLAT_PORT_REFERENCE=source leaves the port delays as the SDC reads them before the tree,
# counted from the clock's edge at its source port. It is a bad case of test-flat-timing.
set reference_kind registers
if {[info exists ::env(FLAT_PORT_REFERENCE)] && $::env(FLAT_PORT_REFERENCE) ne ""} {
    set reference_kind $::env(FLAT_PORT_REFERENCE)
}
if {$reference_kind ni {registers source}} {
    error "flat_timing: FLAT_PORT_REFERENCE is '$reference_kind', not registers or source"
}

file delete $::env(FLAT_REPORT) $::env(FLAT_REPORT).paths $::env(FLAT_REPORT).registers

# libraries and netlists
if {![llength $::env(FLAT_LIBS)]} {
    error "flat_timing: FLAT_LIBS is empty"
}
foreach lib $::env(FLAT_LIBS) {
    need_file $lib
    read_liberty $lib
}
foreach netlist [list $::env(FLAT_SHARD_NETLIST) $::env(FLAT_TOP_NETLIST)] {
    need_file $netlist
    read_verilog $netlist
}
link_design -hier fcor

set shards [get_cells -quiet -filter "ref_name == fcor_shard" u_shard*]
set shard_names [lmap shard $shards {get_full_name $shard}]
if {[llength $shards] != 6} {
    error "flat_timing: the top holds [llength $shards] fcor_shard copies ($shard_names), not six"
}

# parasitics
# The same routed shard stands behind every copy, so one file is read under each path.
need_file $::env(FLAT_TOP_SPEF)
need_file $::env(FLAT_SHARD_SPEF)
read_spef $::env(FLAT_TOP_SPEF)
foreach name $shard_names {
    read_spef -path $name $::env(FLAT_SHARD_SPEF)
}

# A driver with no load or a tie cell needs no parasitics; every other driver does.
source [file join [file dirname [info script]] port_registers.tcl]
set missing [unannotated_drivers]
if {[dict size $missing]} {
    error "flat_timing: loaded drivers without parasitics: $missing"
}

# constraints against the built trees
# The SDC's at_mean_arrival takes the mean over every register of the clock, which flat
# includes the six shards' registers, while the specification counts the top's port
# budgets from its own port registers. The SDC is therefore read as before the tree, so
# that its port delays have no reference pin yet, and each is given one below: the top's
# port register nearest the mean arrival of its clock's port registers. The timer keeps a
# port delay for each reference pin, and one that had a reference pin can't be replaced
# safely.
set ::clock_tree_built 0
need_file $::env(FLAT_SDC)
read_sdc $::env(FLAT_SDC)
set ::clock_tree_built 1

# The functional SDC leaves setup untimed on the scan hops into the shard pins. Flat, those
# hops end on SI pins inside each copy, so the same exception is given through the pins.
set_false_path -setup -through [get_pins {u_shard*/scan_in[*]}]
set_propagated_clock [all_clocks]

# port registers of the top
set port_clocks [dict create]
dict for {name entry} [port_registers $shard_names] {
    lassign $entry pin clock group
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "flat_timing: no clock arrival at $name"
    }
    dict lappend port_clocks $clock [list [expr {($early + $late) / 2.0}] $name $early $late]
}
if {![dict size $port_clocks]} {
    error "flat_timing: no port register of the top found"
}
set detail [open $::env(FLAT_REPORT).registers w]
puts $detail "# clock arrival_ps early_ps late_ps register_clock_pin"
dict for {clock entries} $port_clocks {
    foreach entry [lsort -index 1 $entries] {
        lassign $entry time name early late
        puts $detail [format "%s %.1f %.1f %.1f %s" $clock $time $early $late $name]
    }
}
close $detail

# mean arrival at each clock's port registers, and the register nearest it
# The reference that the SDC would take, over every register, is kept for the report.
set anchors [dict create]
dict for {clock entries} $port_clocks {
    set times [lmap entry $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set ranked [lmap entry $entries {list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry}]
    lassign [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] offset time reference early late

    set all_times [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
    }]
    set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "flat_timing: at_mean_arrival gives no reference pin for $clock ($words)"
    }
    set sdc_pin [lindex $words $at+1]
    set sdc_time [expr {([get_property $sdc_pin arrival_min_rise] + [get_property $sdc_pin arrival_max_rise]) / 2.0}]
    dict set anchors $clock [dict create registers [llength $entries] mean $mean reference $reference \
        early $early late $late time $time all_registers [llength $all_times] all_mean $all_mean \
        sdc_reference [get_full_name $sdc_pin] sdc_time $sdc_time]
}

# the port delays as read, each against its clock's reference
# write_sdc gives one line for each port, clock and side, marked -add_delay. The lines are
# read again without that flag, so that each replaces the delay without a reference pin.
proc port_delay_lines {path} {
    set source [open $path]
    set lines [lsearch -all -inline -regexp [split [read $source] "\n"] {^set_(in|out)put_delay }]
    close $source
    return $lines
}

write_sdc $::env(FLAT_REPORT).sdc
set delay_lines [port_delay_lines $::env(FLAT_REPORT).sdc]
if {![llength $delay_lines]} {
    error "flat_timing: the SDC sets no port delay"
}
set port_sdc $::env(FLAT_REPORT).ports.sdc
set out [open $port_sdc w]
puts $out "# Port delays of [file tail $::env(FLAT_SDC)] against the top's port register nearest the mean"
puts $out "# arrival of the clock's port registers, written by flow/scripts/flat_timing.tcl"
set port_clock [dict create]
foreach line $delay_lines {
    if {![regexp {^(set_\w+ \S+ \-clock \[get_clocks \{([^\}]+)\}\]) (.*) \-add_delay (.*)$} $line -> head clock middle tail]
        || [string match "*-reference_pin*" $line]} {
        error "flat_timing: a port delay not as written before the tree: $line"
    }
    if {![dict exists $anchors $clock]} {
        error "flat_timing: no port register of the top is clocked by $clock: $line"
    }
    regexp {\[get_ports \{([^\}]+)\}\]$} $tail -> port
    if {[dict exists $port_clock $port] && [dict get $port_clock $port] ne $clock} {
        error "flat_timing: $port has delays on [dict get $port_clock $port] and $clock"
    }
    dict set port_clock $port $clock
    puts $out "$head -reference_pin \[get_pins \{[dict get $anchors $clock reference]\}\] $middle $tail"
}
close $out

# Every port delay must then name its clock's reference, with none left over.
if {$reference_kind eq "registers"} {
    read_sdc $port_sdc
    write_sdc $::env(FLAT_REPORT).sdc_after
    set after_lines [port_delay_lines $::env(FLAT_REPORT).sdc_after]
    foreach line $after_lines {
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* \-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]
            || $pin ne [dict get $anchors $clock reference]} {
            error "flat_timing: a port delay is not against its clock's reference after reading them again: $line"
        }
    }
    if {[llength $after_lines] != [llength $delay_lines]} {
        error "flat_timing: [llength $delay_lines] port delays were read again, and [llength $after_lines] are set"
    }
}

# slack
set worst [worst_slack -$side]
set total [total_negative_slack -$side]
set worst_paths [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
if {![llength $worst_paths]} {
    error "flat_timing: no $check path found"
}
set failing [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]

# paths across a shard's boundary
set boundary [get_pins -of_objects $shards -filter "direction != internal"]
set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
if {![llength $crossing]} {
    error "flat_timing: no $check path crosses a shard boundary"
}

# worst slack inside each region
set registers [all_registers -edge_triggered -cells]
set inside {}
set region_registers [dict create]
foreach region [concat top $shard_names] {
    if {$region eq "top"} {
        set cells [lsearch -all -inline -not -regexp [lmap cell $registers {get_full_name $cell}] {^u_shard\d+/}]
    } else {
        set cells [lsearch -all -inline -glob [lmap cell $registers {get_full_name $cell}] "$region/*"]
    }
    if {![llength $cells]} {
        error "flat_timing: no register found in $region"
    }
    set cells [get_cells $cells]
    dict set region_registers $region $cells
    set paths [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1 -sort_by_slack]
    lappend inside $region [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
}

# paths between the levels and at the top's ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
}]
set top_registers [dict get $region_registers top]
set shard_inputs [get_pins -of_objects $shards -filter "direction == input"]
set shard_outputs [get_pins -of_objects $shards -filter "direction == output"]
set kinds [list \
    "top to shard" [list -from [concat $top_registers $data_inputs] -through $shard_inputs] \
    "shard to top" [list -through $shard_outputs -to [concat $top_registers [all_outputs]]] \
    "shard to shard" [list -through $shard_outputs -through $shard_inputs] \
    "top inputs" [list -from $data_inputs] \
    "top outputs" [list -to [all_outputs]]]
set between {}
foreach {kind selection} $kinds {
    set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "flat_timing: no $check path of the kind '$kind'"
    }
    set below 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr below
        }
    }
    lappend between $kind [llength $paths] $below [worst_of $paths 3]
}

# report
set out [open $::env(FLAT_REPORT) w]
puts $out "Flat timing of fcor at the $corner corner ($check), written by flow/scripts/flat_timing.tcl"
puts $out "top netlist $::env(FLAT_TOP_NETLIST), SPEF $::env(FLAT_TOP_SPEF)"
puts $out "shard netlist $::env(FLAT_SHARD_NETLIST), SPEF $::env(FLAT_SHARD_SPEF) under [join $shard_names {, }]"
puts $out ""
puts $out [format "worst_slack_ps %.1f" $worst]
puts $out [format "tns_ps %.1f" $total]
puts $out "failing_endpoints [llength $failing]"
puts $out [format "worst_crossing_slack_ps %.1f" [lindex [worst_of $crossing 1] 0 0]]
puts $out ""
if {$reference_kind eq "registers"} {
    puts $out "Port budgets count from the mean clock arrival at the top's own port registers, the registers"
    puts $out "that its ports reach in one stage. Each clock's port delays take the port register nearest"
    puts $out "that mean as their reference pin."
} else {
    puts $out "Port budgets count from the clock's edge at its source port, without the tree's insertion"
    puts $out "(FLAT_PORT_REFERENCE=source, a bad case)."
}
puts $out "The SDC's own reference, from the mean over every register of the clock (the shards' included),"
puts $out "is given for comparison. Arrivals lie midway between the early and the late arrival (ps)."
puts $out "port_budget_reference $reference_kind"
dict for {clock anchor} $anchors {
    puts $out ""
    puts $out "clock $clock"
    puts $out "  port_registers [dict get $anchor registers]"
    puts $out [format "  port_register_mean_arrival_ps %.1f" [dict get $anchor mean]]
    puts $out [format "  mean_arrival_used_ps %.1f" [expr {$reference_kind eq "registers" ? [dict get $anchor mean] : 0.0}]]
    puts $out [format "  reference_arrival_ps %.1f (early %.1f, late %.1f) %s" [dict get $anchor time] \
        [dict get $anchor early] [dict get $anchor late] [dict get $anchor reference]]
    puts $out [format "  all_register_mean_arrival_ps %.1f (%d registers)" [dict get $anchor all_mean] [dict get $anchor all_registers]]
    puts $out [format "  sdc_reference_arrival_ps %.1f %s" [dict get $anchor sdc_time] [dict get $anchor sdc_reference]]
}
puts $out ""
puts $out "Paths between the levels and at the top's ports (ps)"
puts $out [format "  %-15s %9s %9s %9s  %s" kind endpoints negative worst worst_path]
foreach {kind count below worst_three} $between {
    lassign [lindex $worst_three 0] slack line
    puts $out [format "  %-15s %9d %9d %9.1f  %s" $kind $count $below $slack [string trim [string range $line 9 end]]]
}
puts $out ""
puts $out "Worst slack inside each region (ps)"
foreach {region slack} $inside {
    puts $out [format "  %-9s %s" $region $slack]
}
puts $out ""
puts $out "Worst endpoints (ps)"
foreach entry [worst_of $worst_paths 20] {
    puts $out [lindex $entry 1]
}
puts $out ""
puts $out "Worst paths across a shard boundary (ps)"
foreach entry [worst_of $crossing 20] {
    puts $out [lindex $entry 1]
}
close $out

report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} > $::env(FLAT_REPORT).paths
report_checks -path_delay $side -through $boundary -group_path_count 5 -fields {slew cap fanout} >> $::env(FLAT_REPORT).paths

puts [format "flat_timing: %s worst %s slack %.1f ps, TNS %.1f ps, %d failing endpoints" $corner $check $worst $total [llength $failing]]
if {$worst < 0} {
    exit 1
}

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

# A driver with no load (an unused macro output or input port) has no wire to extract,
# and a tie cell's net is never timed, so only the other drivers must be annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [dict create]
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
        error "flat_timing: cannot find the unannotated driver '$name'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && ![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]} {
        continue
    }
    set region [expr {[regexp {^(u_shard\d+)/} $name -> shard] ? $shard : "top"}]
    dict incr missing $region
}
if {[dict size $missing]} {
    error "flat_timing: loaded drivers without parasitics: $missing"
}

# constraints against the built trees
set ::clock_tree_built 1
need_file $::env(FLAT_SDC)
read_sdc $::env(FLAT_SDC)

# The functional SDC leaves setup untimed on the scan hops into the shard pins. Flat, those
# hops end on SI pins inside each copy, so the same exception is given through the pins.
set_false_path -setup -through [get_pins {u_shard*/scan_in[*]}]
set_propagated_clock [all_clocks]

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
    set paths [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1 -sort_by_slack]
    lappend inside $region [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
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

# Port registers and parasitic annotation of the linked design

# A port register is the register at the far end of a path from an input with an input
# delay, or to an output with an output delay. Paths that start unclocked (the reset
# ports' bounds) are left out, and so are macros and every register inside one of the
# hierarchical instances named in skip. The output's clock is not asked for, because the
# timer gives none on a bounded crossing path to an output whose delay has no reference
# pin yet. The result maps each register's clock pin
# name to {pin clock group}, where group is the port name's first word.
proc port_registers {{skip {}}} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
    }]
    set from_inputs [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]

    # An output can be reached from several registers, and the worst path alone would name
    # one of them by slack, so every path with its own pins is taken. The limit on paths to
    # one output is only there to stop on an output behind deep logic.
    set limit 50
    set to_outputs [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count $limit -unique_paths_to_endpoint]
    set per_output [dict create]
    foreach path $to_outputs {
        dict incr per_output [get_full_name [get_property $path endpoint]]
    }
    dict for {port count} $per_output {
        if {$count >= $limit} {
            error "port_registers: $limit or more paths end at $port, too many to take every register"
        }
    }
    set skipped [lmap name $skip {string cat $name /*}]

    set registers [dict create]
    foreach path $from_inputs {
        set pin [get_property $path endpoint_clock_pin]
        if {![llength [get_property $path startpoint_clock]] || ![llength $pin]
            || [get_property [get_cells -of_objects $pin] is_macro] || [inside $pin $skipped]} {
            continue
        }
        set port [get_full_name [get_property $path startpoint]]
        dict set registers [get_full_name $pin] [list $pin [get_name [get_property $path endpoint_clock]] [lindex [split $port _] 0]]
    }
    foreach path $to_outputs {
        if {![llength [get_property $path startpoint_clock]]} {
            continue
        }
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {![llength $cell] || [get_property $cell is_macro]} {
            continue
        }
        set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $pin] != 1 || [inside $pin $skipped]} {
            continue
        }
        set port [get_full_name [get_property $path endpoint]]
        dict set registers [get_full_name $pin] [list $pin [get_name [get_property $path startpoint_clock]] [lindex [split $port _] 0]]
    }
    return $registers
}

proc inside {pin patterns} {
    set name [get_full_name $pin]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Loaded drivers without parasitics, counted by region (each shard copy, or top)
# A driver with no load (an unused macro output or input port) has no wire to extract,
# and a tie cell's net is never timed, so only the other drivers must be annotated.
proc unannotated_drivers {} {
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
            error "cannot find the unannotated driver '$name'"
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
    return $missing
}

# Port delays against the specification's reference
# The SDC's at_mean_arrival takes the mean over every register of the clock, where the
# specification counts port budgets from the mean arrival at the port registers. With the
# SDC read as before the tree (its port delays without a reference pin) and the clocks
# propagated, each port delay is read again against the port register nearest that mean
# (midway between early and late arrival). write_sdc gives one line for each port, clock
# and side, marked -add_delay; the lines are read again without that flag, so that each
# replaces the delay without a reference pin. Returns {clock {mean ps reference pin}}.
proc port_delays_at_port_mean {stem {skip {}}} {
    set port_clocks [dict create]
    dict for {name entry} [port_registers $skip] {
        lassign $entry pin clock group
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "port_delays_at_port_mean: no clock arrival at $name"
        }
        dict lappend port_clocks $clock [list [expr {($early + $late) / 2.0}] $name]
    }
    if {![dict size $port_clocks]} {
        error "port_delays_at_port_mean: no port register found"
    }
    set anchors [dict create]
    dict for {clock entries} $port_clocks {
        set times [lmap entry $entries {lindex $entry 0}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set ranked [lmap entry $entries {list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry}]
        dict set anchors $clock [list $mean [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0 2]]
    }
    write_sdc $stem.before.sdc
    set source [open $stem.before.sdc]
    set lines [lsearch -all -inline -regexp [split [read $source] "\n"] {^set_(in|out)put_delay }]
    close $source
    if {![llength $lines]} {
        error "port_delays_at_port_mean: the SDC sets no port delay"
    }
    set out [open $stem.ports.sdc w]
    foreach line $lines {
        if {![regexp {^(set_\w+ \S+ \-clock \[get_clocks \{([^\}]+)\}\]) (.*) \-add_delay (.*)$} $line -> head clock middle tail]
            || [string match "*-reference_pin*" $line]} {
            error "port_delays_at_port_mean: a port delay not as written before the tree: $line"
        }
        if {![dict exists $anchors $clock]} {
            error "port_delays_at_port_mean: no port register is clocked by $clock: $line"
        }
        puts $out "$head -reference_pin \[get_pins \{[lindex [dict get $anchors $clock] 1]\}\] $middle $tail"
    }
    close $out
    read_sdc $stem.ports.sdc
    write_sdc $stem.after.sdc
    set source [open $stem.after.sdc]
    set after [lsearch -all -inline -regexp [split [read $source] "\n"] {^set_(in|out)put_delay }]
    close $source
    foreach line $after {
        if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* \-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]
            || $pin ne [lindex [dict get $anchors $clock] 1]} {
            error "port_delays_at_port_mean: a port delay is not against its clock's reference: $line"
        }
    }
    if {[llength $after] != [llength $lines]} {
        error "port_delays_at_port_mean: [llength $lines] port delays were read again, and [llength $after] are set"
    }
    return $anchors
}

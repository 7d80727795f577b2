# Clock arrival at the port registers, at one corner a session

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        error "port_skew: cannot read '$path'"
    }
}

set corner $::env(PORT_SKEW_CORNER)

# libraries and layout
if {![llength $::env(PORT_SKEW_LIBS)]} {
    error "port_skew: PORT_SKEW_LIBS is empty"
}
foreach lib $::env(PORT_SKEW_LIBS) {
    need_file $lib
    read_liberty $lib
}
need_file $::env(PORT_SKEW_ODB)
read_db $::env(PORT_SKEW_ODB)
set design [[ord::get_db_block] getName]

# parasitics
# A routed layout is timed from its SPEF. A placed or edited one is timed from estimates,
# but only when that is asked for by name.
if {[info exists ::env(PORT_SKEW_SPEF)] && $::env(PORT_SKEW_SPEF) ne ""} {
    need_file $::env(PORT_SKEW_SPEF)
    read_spef $::env(PORT_SKEW_SPEF)
    set parasitics $::env(PORT_SKEW_SPEF)
} elseif {[info exists ::env(PORT_SKEW_ESTIMATE)] && $::env(PORT_SKEW_ESTIMATE) eq "placement"} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source [file join [file dirname [info script]] rc.tcl]
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    error "port_skew: give PORT_SKEW_SPEF, or PORT_SKEW_ESTIMATE=placement"
}

# A driver with no load or a tie cell needs no parasitics; every other driver does.
source [file join [file dirname [info script]] port_registers.tcl]
set missing [unannotated_drivers]
if {[dict size $missing]} {
    error "port_skew: loaded drivers without parasitics: $missing"
}

# constraints against the built tree
set ::clock_tree_built 1
need_file $::env(PORT_SKEW_SDC)
read_sdc $::env(PORT_SKEW_SDC)
set_propagated_clock [all_clocks]

# port registers
set registers [port_registers]
if {![dict size $registers]} {
    error "port_skew: no register on a port path of $design"
}

# arrival at each register's clock pin, midway between early and late
set arrivals [dict create]
dict for {name entry} $registers {
    lassign $entry pin clock group
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "port_skew: no clock arrival at $name"
    }
    dict set arrivals $clock $name [list [expr {($early + $late) / 2.0}] $group]
}

# report
set out [open $::env(PORT_SKEW_REPORT) w]
set detail [open $::env(PORT_SKEW_REPORT).registers w]
puts $out "Clock arrival at the port registers of $design at the $corner corner, written by flow/scripts/port_skew.tcl"
puts $out "layout $::env(PORT_SKEW_ODB), parasitics $parasitics"
puts $out "Arrivals lie midway between the early and the late arrival; offsets count from the mean of the clock's port registers."
puts $out "Each register's offset is in [file tail $::env(PORT_SKEW_REPORT)].registers."
puts $detail "# clock corner offset_ps arrival_ps group register_clock_pin"

set over 0
dict for {clock entries} $arrivals {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {0.05 * $period}]
    set times [lmap {name entry} $entries {lindex $entry 0}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set all_times [lmap pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
    }]
    set all_mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]

    set ranked {}
    set groups [dict create]
    dict for {name entry} $entries {
        lassign $entry time group
        set offset [expr {$time - $mean}]
        lappend ranked [list $offset $name]
        dict lappend groups $group $time
        puts $detail [format "%s %s %+.1f %.1f %s %s" $clock $corner $offset $time $group $name]
    }
    set ranked [lsort -real -index 0 $ranked]
    set early_offset [lindex $ranked 0 0]
    set late_offset [lindex $ranked end 0]

    puts $out ""
    puts $out [format "clock %s period_ps %.1f limit_ps %.1f (5%% of the period)" $clock $period $limit]
    puts $out "  port_registers [llength $times]"
    puts $out [format "  mean_arrival_ps %.1f" $mean]
    puts $out [format "  offset_range_ps %+.1f %+.1f" $early_offset $late_offset]
    puts $out [format "  mean_arrival_all_registers_ps %.1f (%d registers)" $all_mean [llength $all_times]]
    puts $out [format "  %-8s %9s %9s %9s %9s" group registers mean_ps min_ps max_ps]
    foreach group [lsort [dict keys $groups]] {
        set group_times [dict get $groups $group]
        puts $out [format "  %-8s %9d %9.1f %9.1f %9.1f" $group [llength $group_times] \
            [expr {[tcl::mathop::+ {*}$group_times] / [llength $group_times]}] \
            [tcl::mathfunc::min {*}$group_times] [tcl::mathfunc::max {*}$group_times]]
    }
    set farthest [lsort -real -decreasing -index 0 [lmap item $ranked {list [expr {abs([lindex $item 0])}] {*}$item}]]
    set outliers [lmap entry $farthest {
        if {[lindex $entry 0] <= $limit} continue
        set entry
    }]
    puts $out "  over_the_limit [llength $outliers]"
    puts $out "  farthest from the mean:"
    foreach entry [lrange $farthest 0 [expr {max(4, min([llength $outliers], 20) - 1)}]] {
        puts $out [format "    %+7.1f  %s" [lindex $entry 1] [lindex $entry 2]]
    }
    incr over [llength $outliers]
}
close $detail
close $out

puts "port_skew: $design $corner, $over port registers more than 5% of the period from their mean"
if {$over} {
    exit 1
}

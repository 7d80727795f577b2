# Slack of the top's paths into and out of each shard copy, at one corner a session, with
# the shards linked either through their Liberty view or as their netlist with parasitics

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        error "interface_slack: cannot read '$path'"
    }
}

set corner $::env(INTERFACE_CORNER)
if {$corner eq "slow"} {
    set side max
} elseif {$corner eq "fast"} {
    set side min
} else {
    error "interface_slack: INTERFACE_CORNER is '$corner', not slow or fast"
}
set shard_kind $::env(INTERFACE_SHARD)
if {$shard_kind ni {view netlist}} {
    error "interface_slack: INTERFACE_SHARD is '$shard_kind', not view or netlist"
}
file delete $::env(INTERFACE_TABLE)

# libraries and netlists
foreach lib $::env(INTERFACE_LIBS) {
    need_file $lib
    read_liberty $lib
}
if {$shard_kind eq "view"} {
    need_file $::env(INTERFACE_SHARD_LIB)
    read_liberty $::env(INTERFACE_SHARD_LIB)
} else {
    need_file $::env(INTERFACE_SHARD_NETLIST)
    read_verilog $::env(INTERFACE_SHARD_NETLIST)
}
need_file $::env(INTERFACE_TOP_NETLIST)
read_verilog $::env(INTERFACE_TOP_NETLIST)
link_design -hier fcor

set shards [get_cells -quiet -filter "ref_name == fcor_shard" u_shard*]
set shard_names [lmap shard $shards {get_full_name $shard}]
if {[llength $shards] != 6} {
    error "interface_slack: the top holds [llength $shards] fcor_shard copies ($shard_names), not six"
}

# parasitics
need_file $::env(INTERFACE_TOP_SPEF)
read_spef $::env(INTERFACE_TOP_SPEF)
if {$shard_kind eq "netlist"} {
    need_file $::env(INTERFACE_SHARD_SPEF)
    foreach name $shard_names {
        read_spef -path $name $::env(INTERFACE_SHARD_SPEF)
    }
}
source [file join [file dirname [info script]] port_registers.tcl]
set missing [unannotated_drivers]
if {[dict size $missing]} {
    error "interface_slack: loaded drivers without parasitics: $missing"
}

# constraints against the built trees
# Flat, the scan hops into the shard pins end on SI pins inside each copy, so the setup
# exception of the functional SDC is given through the pins, as in the flat timing.
set ::clock_tree_built 1
need_file $::env(INTERFACE_SDC)
read_sdc $::env(INTERFACE_SDC)
if {$shard_kind eq "netlist"} {
    set_false_path -setup -through [get_pins {u_shard*/scan_in[*]}]
}
set_propagated_clock [all_clocks]

# worst path into and out of each copy
# Paths from or to the top's ports are left out: their budgets count from a mean arrival
# that takes the shards' registers in when they are linked as netlists, and not otherwise.
# A view's paths out of a copy start at its clock pin, which is therefore left out of the
# inputs. A netlist's copies have hierarchical pins, where no path starts.
set out [open $::env(INTERFACE_TABLE) w]
puts $out "# interface slack of fcor at the $corner corner, shards as $shard_kind, written by flow/scripts/interface_slack.tcl"
puts $out "# direction copy paths worst_ps startpoint endpoint"
file delete $::env(INTERFACE_TABLE).paths
foreach shard $shards {
    set name [get_full_name $shard]
    foreach direction {into out} {
        if {$direction eq "into"} {
            set pins [lmap pin [get_pins -of_objects $shard -filter "direction == input"] {
                if {$shard_kind eq "view" && [sta::is_clock $pin]} continue
                set pin
            }]
        } else {
            set pins [get_pins -of_objects $shard -filter "direction == output"]
        }
        set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 100000 -endpoint_path_count 1]
        set worst ""
        set count 0
        foreach path $paths {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            if {[llength [get_ports -quiet [get_full_name $start]]] || [llength [get_ports -quiet [get_full_name $end]]]} {
                continue
            }
            incr count
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name $start] [get_full_name $end]]
            }
        }
        if {!$count} {
            error "interface_slack: no path $direction $name"
        }
        puts $out [format "%s %s %d %.2f %s %s" $direction $name $count {*}$worst]
        set start [lindex $worst 1]
        set end [lindex $worst 2]
        report_checks -path_delay $side -through [get_pins $start] -to [get_pins $end] \
            -format full_clock_expanded -fields {slew cap} >> $::env(INTERFACE_TABLE).paths
    }
}
close $out

# worst slack through each input pin of each copy
# A view's pin is the endpoint of the paths into it. A netlist's pin is hierarchical, so its
# slack is that of the loads of its net inside the copy. A pin reached from a top port is
# marked, and left out of the comparison like the port paths above.
set out [open $::env(INTERFACE_TABLE).pins w]
puts $out "# pin worst_ps from_port"
foreach shard $shards {
    set name [get_full_name $shard]
    if {$shard_kind eq "view"} {
        set pins [lmap pin [get_pins -of_objects $shard -filter "direction == input"] {
            if {[sta::is_clock $pin]} continue
            set pin
        }]
        foreach path [find_timing_paths -path_delay $side -to $pins -group_path_count 100000 -endpoint_path_count 1] {
            set from_port [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]
            puts $out [format "%s %.2f %d" [get_full_name [get_property $path endpoint]] [get_property $path slack] $from_port]
        }
    } else {
        foreach pin [get_pins -of_objects $shard -filter "direction == input"] {
            set pin_name [get_full_name $pin]
            set worst ""
            foreach load [get_pins -quiet -of_objects [get_nets -quiet $pin_name] -filter "direction == input"] {
                if {[get_full_name $load] eq $pin_name} {
                    continue
                }
                set slack [get_property $load slack_$side]
                if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
                    set worst $slack
                }
            }
            if {$worst ne "" && abs($worst) < 1e6} {
                puts $out [format "%s %.2f 0" $pin_name $worst]
            }
        }
    }
}
close $out
puts "interface_slack: $corner, shards as $shard_kind, [expr {2 * [llength $shards]}] rows in $::env(INTERFACE_TABLE)"

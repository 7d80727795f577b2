# Scan chains stitched by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# trace helpers
proc scan_driver {net} {
    set iterm [$net getFirstOutput]
    return [expr {$iterm eq "NULL" ? "" : $iterm}]
}

proc scan_is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

# The clock of a flop is the port that its clock net comes from, through buffers,
# inverters and clock gates. Hooks run inside a procedure, so the cache is global.
proc scan_clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set path {}
    set clock "none"
    while {$net ne "NULL" && [llength $path] < 64} {
        if {[info exists ::scan_clock_cache($net)]} {
            set clock $::scan_clock_cache($net)
            break
        }
        lappend path $net
        set driver [scan_driver $net]
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports]} {
                set clock [[lindex $ports 0] getName]
            }
            break
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach visited $path {
        set ::scan_clock_cache($visited) $clock
    }
    return $clock
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_is_flop {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![regexp {^ICG} [$master getName]]}]
}

# Removes repeaters and tie cells that drive nothing but a net that is left without
# loads, walking back toward the source. Returns the first net that still has a load.
proc scan_prune {block net} {
    while {$net ne "NULL"} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            return $net
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return "NULL"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^TIE} $master]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return "NULL"
        }
        if {![scan_is_repeater $inst]} {
            return $net
        }
        set upstream [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
    return "NULL"
}

# scan flip-flops and their clocks
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set clock_of $inst [scan_clock_of $inst]
    }
}
if {[llength $flops] < $chains} {
    error "scan_stitch: only [llength $flops] scan flip-flops"
}
set clocks [lsort -unique [dict values $clock_of]]
if {"none" in $clocks} {
    error "scan_stitch: a scan flip-flop has no clock from a port"
}

# scan enable: every SE pin must see scan_en, through repeaters, with its own polarity
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    while {$net ne "NULL" && $net ne $scan_enable_net} {
        set driver [scan_driver $net]
        if {$driver eq "" || ![scan_is_repeater [$driver getInst]]} {
            break
        }
        incr inversions [scan_is_inverter [$driver getInst]]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $scan_enable_net || $inversions % 2} {
        error "scan_stitch: [$inst getName] has its SE pin off scan_en"
    }
}

# synchronizers
# A flop whose D cone, a few gates deep, holds a flop of another clock receives a
# crossing. It is a synchronizer's first stage when its output reaches exactly one flop
# of its own clock in the same depth, the second stage. A first stage must feed its
# second stage and nothing else, so the pair stays together in the chain, in order, and
# no chain ends on a receiver.
set depth_limit 4
set second_of [dict create]
set first_stages {}
foreach inst $flops {
    set foreign 0
    set pending [list [list [[$inst findITerm D] getNet] 0]]
    while {[llength $pending] && !$foreign} {
        set pending [lassign $pending item]
        lassign $item net depth
        if {$net eq "NULL"} {
            continue
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            continue
        }
        set source [$driver getInst]
        if {[scan_is_flop $source]} {
            set foreign [expr {[scan_clock_of $source] ne [dict get $clock_of $inst]}]
        } elseif {$depth < $depth_limit && ![[$source getMaster] isBlock]} {
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    if {!$foreign} {
        continue
    }
    lappend first_stages $inst
    set targets {}
    set pending [list [list [[$inst findITerm QN] getNet] 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net depth
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[scan_is_flop $load]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    lappend targets $load
                }
            } elseif {$depth < $depth_limit && ![[$load getMaster] isBlock]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    set targets [lsearch -all -inline -not -exact [lsort -unique $targets] $inst]
    set second [lindex $targets 0]
    if {[llength $targets] == 1 && [dict exists $clock_of $second] && [dict get $clock_of $second] eq [dict get $clock_of $inst]
        && $second ni [dict values $second_of] && ![dict exists $second_of $second]} {
        dict set second_of $inst $second
        puts "scan_stitch: synchronizer [$inst getName] -> [$second getName]"
    }
}

# chain units: a flop, or a synchronizer's two stages
set seconds [dict values $second_of]
set units {}
foreach inst $flops {
    if {$inst in $seconds} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
        lappend members [dict get $second_of $inst]
    }
    lassign [scan_center $inst] x y
    lappend units [list $y $x $members [dict get $clock_of $inst]]
}

# chain ends
# At the top, chain i already runs from scan_in[i] through chain i of every shard, in the
# RTL's order, and the top's own flops follow the last shard.
set entry_net {}
set entry_point {}
set passes {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $net
    }
    set box [$port getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pass {}

    # Follow the chain through the blocks, past the repeaters between them.
    set visited {}
    while {1} {
        set next ""
        set pending [list $net]
        while {[llength $pending] && $next eq ""} {
            set pending [lassign $pending probe]
            foreach iterm [$probe getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || $inst in $visited} {
                    continue
                }
                if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
                    set next $inst
                    break
                }
                if {[scan_is_repeater $inst]} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        lappend visited $next
        lappend pass [$next getName]
        set output [$next findITerm "scan_out\[$chain\]"]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$next getName]_scan_out_$chain"]
            $output connect $net
        }
        set box [$output getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lappend entry_net $net
    lappend entry_point $point
    lappend passes $pass
}

# The RTL ties scan_out low (a shard) or wires it to the last block (the top). The port
# leaves that net, and whatever then drives nothing goes.
set exit_point {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        set kept [scan_prune $block $net]
        if {$kept ne "NULL" && $kept ne [lindex $entry_net $chain]} {
            puts "scan_stitch: scan_out\[$chain\] left [$kept getName], which still has loads"
        }
    }
    set box [$port getBBox]
    lappend exit_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains take the bands in the order of their entry heights.
set chain_order {}
set ranked {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend ranked [list [lindex $entry_point $chain 1] $chain]
}
foreach item [lsort -index 0 -real $ranked] {
    lappend chain_order [lindex $item 1]
}

# bands of equal count, by height
# Each band is walked in narrow columns, up one and down the next, from the chain's entry
# toward its exit.
set total [llength $flops]
set units [lsort -index 0 -integer $units]
set bands [lrepeat $chains {}]
set count 0
foreach unit $units {
    set size [llength [lindex $unit 2]]
    set band [expr {min($chains - 1, int(($count + $size / 2.0) * $chains / $total))}]
    lset bands $band [concat [lindex $bands $band] [list $unit]]
    incr count $size
}

# The clock of most flops (the shards' clock at the top) comes first in every chain, so
# a chain changes clock at most once.
set population {}
foreach clock [dict values $clock_of] {
    dict incr population $clock
}
set entry_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $population] 0]

set order {}
for {set band 0} {$band < $chains} {incr band} {
    set chain [lindex $chain_order $band]
    set members [lindex $bands $band]
    set xs [lmap unit $members {lindex $unit 1}]
    set ys [lmap unit $members {lindex $unit 0}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]

    # Column width from the band's area and count, which balances the wire along and
    # across the columns.
    set width [expr {max(2.0 * $dbu, sqrt(3.0 * ($x_high - $x_low + 1) * ($y_high - $y_low + 1) / [llength $members]))}]
    set eastward [expr {[lindex $entry_point $chain 0] <= [lindex $exit_point $chain 0]}]
    set upward [expr {abs([lindex $entry_point $chain 1] - $y_low) <= abs([lindex $entry_point $chain 1] - $y_high)}]
    set keyed {}
    foreach unit $members {
        lassign $unit y x
        set column [expr {int(($eastward ? $x - $x_low : $x_high - $x) / $width)}]
        set rising [expr {($column % 2 == 0) == $upward}]
        lappend keyed [list [expr {[lindex $unit 3] eq $entry_clock ? 0 : 1}] $column [expr {$rising ? $y : -$y}] [lindex $unit 2]]
    }
    set keyed [lsort -index 2 -integer $keyed]
    set keyed [lsort -index 1 -integer $keyed]
    set keyed [lsort -index 0 -integer $keyed]
    set sequence {}
    foreach item $keyed {
        lappend sequence {*}[lindex $item 3]
    }

    # A receiver left at the end moves to the front of its clock's part of the chain, where
    # a flop of its own clock, a port or a block feeds it. The front of the whole chain would
    # put a flop of the second clock ahead of the first clock's, and the tester pulses both
    # clocks together, so that hop would miss hold by the difference of the trees.
    for {set moved 0} {[lindex $sequence end] in $first_stages && $moved < [llength $sequence]} {incr moved} {
        set last [lindex $sequence end]
        set start [lsearch -exact [lmap inst $sequence {dict get $clock_of $inst}] [dict get $clock_of $last]]
        set sequence [linsert [lrange $sequence 0 end-1] $start $last]
    }
    dict set order $chain $sequence
}

# stitch
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set fragment [file join $::env(RESULTS_DIR) scan_chains.def]
set out [open $fragment w]
puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
puts $out "UNITS DISTANCE MICRONS $dbu ;\nSCANCHAINS $chains ;"
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [lindex $entry_net $chain]
    set sequence [dict get $order $chain]
    set wire 0
    lassign [lindex $entry_point $chain] last_x last_y
    foreach inst $sequence {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $output connect $net
        }
        lassign [scan_center $inst] x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        incr stitched
    }
    lassign [lindex $exit_point $chain] x y
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

    # SDFH has only QN, so every link inverts, and a chain of N flops brings scan_in out
    # inverted for odd N. The chain ends on an inverter then, else on a buffer, so every
    # chain is non-inverting at its ports, at the shard and at the top. Flop k of a chain
    # (from 1) holds the bit shifted in k clocks earlier, inverted for even k.
    set length [llength $sequence]
    set odd [expr {$length % 2}]
    set tail [odb::dbInst_create $block [expr {$odd ? $inverter_master : $buffer_master}] "scan_tail_$chain"]
    set box [[lindex $sequence end] getBBox]
    $tail setLocation [$box xMin] [$box yMin]
    $tail setPlacementStatus PLACED
    [$tail findITerm A] connect $net
    set port_name "scan_out\[$chain\]"
    if {[$block findNet $port_name] ne "NULL"} {
        set port_name "scan_out_chain_$chain"
    }
    set port_net [odb::dbNet_create $block $port_name]
    [$tail findITerm Y] connect $port_net
    [$block findBTerm "scan_out\[$chain\]"] connect $port_net

    # The DEF lists every element of the chain, blocks first at the top.
    set links {}
    foreach name [lindex $passes $chain] {
        lappend links "$name ( IN scan_in\[$chain\] ) ( OUT scan_out\[$chain\] )"
    }
    foreach inst $sequence {
        lappend links "[$inst getName] ( IN SI ) ( OUT QN )"
    }
    puts $out "- chain_$chain\n  + START PIN scan_in\[$chain\]\n  + ORDERED\n    [join $links "\n    "]\n  + STOP PIN scan_out\[$chain\] ;"

    set clocks_met [lsort -unique [lmap inst $sequence {dict get $clock_of $inst}]]
    puts [format "scan_stitch: chain %d: %d flops (%s), %s, through %d blocks, ends on %s, %.0f um of links" \
        $chain $length [join $clocks_met ", "] [expr {$odd ? "odd" : "even"}] [llength [lindex $passes $chain]] \
        [expr {$odd ? "an inverter" : "a buffer"}] [expr {double($wire) / $dbu}]]
}
puts $out "END SCANCHAINS\nEND DESIGN"
close $out

if {$stitched != $total} {
    error "scan_stitch: $stitched of $total scan flip-flops stitched"
}

# The chain list stays in its own file beside the results, scan_chains.def. It is not read
# into the database: OpenROAD's DEF reader stops on a SCANCHAINS section written back from it,
# and every later tool reads the stage DEFs.
puts "scan_stitch: $total scan flip-flops in $chains chains, [dict size $second_of] synchronizers kept in order, [llength $first_stages] crossing receivers kept off the chain ends"

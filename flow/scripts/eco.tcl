# ECO on a routed level: port buffers, setup and hold at the port registers, routed again

# extraction from a DEF
# The place and route shell extracts cut resistance otherwise than sign-off, by up to
# 7 ps on a single port path, so the ECO rounds extract in OpenROAD itself from a DEF of
# the layout, with the cuts' resistances that sign-off sets (the technology LEF has none).
if {[info exists ::env(ECO_EXTRACT_DEF)]} {
  foreach lef $::env(ECO_LEFS) {
    read_lef $lef
  }
  read_def $::env(ECO_EXTRACT_DEF)
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

# timing of one corner and mode
# The ECO rounds call this script again in a session of its own for each corner and mode,
# which reports endpoint slacks as sign-off reads them.
if {[info exists ::env(ECO_CHECK_CORNER)]} {
  foreach lib $::env(ECO_[string toupper $::env(ECO_CHECK_CORNER)]_LIBS) {
    read_liberty $lib
  }
  read_db $::env(ECO_CHECK_ODB)
  read_spef $::env(ECO_CHECK_SPEF)
  if {$::env(ECO_CHECK_REFERENCE) eq "ports"} {
    # port budgets from the mean arrival at the port registers, as the specification
    # counts them (sign-off's SDC counts them from every register of the clock)
    set ::clock_tree_built 0
    source [string map [list _func.sdc _$::env(ECO_CHECK_MODE).sdc] $::env(FCOR_FLOW_SDC)]
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    source $::env(FLOW_SCRIPTS)/port_registers.tcl
    dict for {clock anchor} [port_delays_at_port_mean [file rootname $::env(ECO_CHECK_OUT)]] {
      puts [format "eco: %s port registers' mean %.1f ps, reference %s" $clock {*}$anchor]
    }
  } else {
    set ::clock_tree_built 1
    source [string map [list _func.sdc _$::env(ECO_CHECK_MODE).sdc] $::env(FCOR_FLOW_SDC)]
    set_propagated_clock [all_clocks]
  }
  read_spef $::env(ECO_CHECK_SPEF)
  set out [open $::env(ECO_CHECK_OUT) w]
  foreach side {max min} {
    puts $out [list worst $side [worst_slack -$side]]
    foreach path [find_timing_paths -path_delay $side -slack_max 30 -group_path_count 100000] {
      puts $out [list end $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $out end
  close $out
  exit
}

# libraries
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

# routed database
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]

# The router's markers on the final layout are those of the flow's detailed route until a
# round of this stage routes again.
set drc_report $::env(ECO_REPORTS)/5_route_drc.rpt
file delete $drc_report $::env(ECO_REPORTS)/5_4_eco_final.txt
set final_drc $::env(ECO_ROUTE_DRC)

proc extract {label} {
  set def $::env(ECO_REPORTS)/5_4_eco_$label.def
  set spef $::env(ECO_REPORTS)/5_4_eco_$label.spef
  write_def $def
  exec env ECO_EXTRACT_DEF=$def ECO_EXTRACT_SPEF=$spef {*}$::env(ECO_EXTRACT_SHELL) -threads $::env(ECO_THREADS) \
    -exit $::env(FLOW_SCRIPTS)/eco.tcl >& $::env(ECO_REPORTS)/5_4_eco_${label}_extract.log
  file delete $def
  read_spef $spef
}
extract before

# constraints
set ::clock_tree_built 1
source $::env(FCOR_FLOW_SDC)
set_propagated_clock [all_clocks]

# sign-off's view
# The SDC takes the register nearest the mean clock arrival as the reference of the port
# budgets. With three corners in one session it is one register for all of them, while
# sign-off times one corner a session, and single port paths then read up to 2 ps apart.
# Each round therefore times the layout again in one session a corner and mode, and the
# difference at each endpoint is added to the slack of every path that ends there.
# The SDC's reference is the register nearest the mean over all of the clock's registers,
# while the specification (and make flat-timing) counts the port budgets from the mean of
# the port registers; the functional mode is timed against both, and each endpoint takes
# the lower slack.
# Both modes are timed at every corner, as sign-off times them.
set checks {}
foreach mode {func shift} {
  foreach corner {slow typical fast} {
    lappend checks $mode $corner sdc
    if {$mode eq "func" && $::env(ECO_PORT_MEAN)} {
      lappend checks $mode $corner ports
    }
  }
}
proc signoff_view {label} {
  set odb $::env(ECO_REPORTS)/5_4_eco_$label.odb
  write_db $odb
  set jobs {}
  foreach {mode corner reference} $::checks {
    set out $::env(ECO_REPORTS)/5_4_eco_${label}_${mode}_${corner}_$reference
    lappend jobs "env ECO_CHECK_MODE=$mode ECO_CHECK_CORNER=$corner ECO_CHECK_REFERENCE=$reference\
      ECO_CHECK_ODB=$odb ECO_CHECK_SPEF=$::env(ECO_REPORTS)/5_4_eco_$label.spef ECO_CHECK_OUT=$out.txt\
      $::env(ECO_SHELL) -threads 1 -exit $::env(FLOW_SCRIPTS)/eco.tcl > $out.log 2>&1 &"
  }
  exec sh -c "[join $jobs \n]\nwait"
  file delete $odb
  array unset ::offset
  set ::view_label $label
  set ::view_worst {}
  set ::other_hold {}
  set met 1
  foreach {mode corner reference} $::checks {
    set file [open $::env(ECO_REPORTS)/5_4_eco_${label}_${mode}_${corner}_$reference.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines end] ne "end"} {
      error "timing of $mode at $corner against the $reference reference ended early"
    }
    foreach line $lines {
      lassign $line kind side slack name
      if {$kind eq "worst"} {
        puts [format "eco: %s %s %s %s %s %.2f" $label $mode $corner $reference $side $slack]
        lappend ::view_worst [list $mode $corner $reference $side $slack]
        if {$slack < $::target} {
          set met 0
        }
      } elseif {$kind eq "end" && $mode eq "func"} {
        set key $corner,$side,$name
        if {![info exists ::signoff($key)] || $slack < $::signoff($key)} {
          set ::signoff($key) $slack
        }
      } elseif {$kind eq "end" && $side eq "min"} {
        if {![dict exists $::other_hold $name] || $slack < [dict get $::other_hold $name]} {
          dict set ::other_hold $name $slack
        }
      }
    }
  }
  foreach corner {slow typical fast} {
    foreach side {max min} {
      foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max 30 -group_path_count 100000] {
        set name [get_full_name [get_property $path endpoint]]
        if {[info exists ::signoff($corner,$side,$name)]} {
          set ::offset($corner,$side,$name) [expr {$::signoff($corner,$side,$name) - [get_property $path slack]}]
        }
      }
    }
  }
  array unset ::signoff
  puts "eco: $label [array size ::offset] endpoint offsets"
  return $met
}

# Slack of a path as sign-off reads it at the path's corner.
proc signoff_slack {path side corner} {
  set slack [get_property $path slack]
  set key $corner,$side,[get_full_name [get_property $path endpoint]]
  if {[info exists ::offset($key)]} {
    set slack [expr {$slack + $::offset($key)}]
  }
  return $slack
}

# Slack of the worst path to or through a pin at one corner; a pin without a
# constrained path reads as far beyond any margin. The few worst are read, since the
# offsets can reorder them.
proc path_slack {side corner args} {
  set worst 1e6
  foreach path [find_timing_paths {*}$args -path_delay $side -scenes $corner -group_path_count 4] {
    set worst [expr {min($worst, [signoff_slack $path $side $corner])}]
  }
  return $worst
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set target $::env(ECO_TARGET)
# Hold is kept at every corner: in the shard the slow corner binds it.
set hold_corners {slow typical fast}
proc hold_slack {args} {
  set worst 1e6
  foreach corner $::hold_corners {
    set worst [expr {min($worst, [path_slack min $corner {*}$args])}]
  }
  return $worst
}

# skew buffers: the worst setup into a group of registers, and the worst of their hold and of
# the paths that they launch
# The candidates run from the fastest, and the cap bounds the setup that one buffer may gain.
# ECO_SKEW_BAND, where set, also bounds each skewed register's late clock arrival at the slow
# corner, counted from the mean over its clock's port registers (ps). Routing moved the
# arrivals by up to 2.3 ps beyond the band, which sign-off's clocks check holds to 5% of the
# period (35.7 ps).
set skew_buffers {BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L
                  BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set skew_cap 22.0
set scan_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                     HB4xp67_ASAP7_75t_R}
set skewed {}
set skew_groups {}
set skew_step 8.0
set scan_held {}
set shift_hold_headroom 60.0
proc skew_setup {data_pins} {
  set worst 1e6
  foreach pin $data_pins {
    set worst [expr {min($worst, [path_slack max slow -to [get_pins $pin]])}]
  }
  return $worst
}
set skew_band 1e9
if {[info exists ::env(ECO_SKEW_BAND)] && $::env(ECO_SKEW_BAND) ne ""} {
  set skew_band $::env(ECO_SKEW_BAND)
}
set skew_headroom 10.0
set port_clock_pins {}
set port_clock_of {}
if {[info exists ::env(ECO_SKEW_REGISTERS)] && $::env(ECO_SKEW_REGISTERS) ne ""} {
  source $::env(FLOW_SCRIPTS)/port_registers.tcl
  dict for {name entry} [port_registers] {
    lassign $entry pin clock group
    dict lappend port_clock_pins $clock $pin
    dict set port_clock_of [file dirname $name] $clock
  }
  dict for {clock pins} $port_clock_pins {
    puts "eco: [llength $pins] port registers of $clock"
  }
}
# the latest of the registers' late clock arrivals, less the mean over their clock's port
# registers (ps)
proc skew_offset {registers} {
  set worst -1e9
  foreach register $registers {
    # A register that is no port register is held to the band of the clock with the most
    # port registers.
    if {[dict exists $::port_clock_of $register]} {
      set pins [dict get $::port_clock_pins [dict get $::port_clock_of $register]]
    } else {
      set pins {}
      dict for {clock clock_pins} $::port_clock_pins {
        if {[llength $clock_pins] > [llength $pins]} {
          set pins $clock_pins
        }
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
    set worst [expr {max($worst, [get_property [get_pins $register/CLK] arrival_max_rise] - $mean)}]
  }
  return $worst
}
proc skew_keep {registers} {
  set worst 1e6
  foreach register $registers {
    set worst [expr {min($worst, [hold_slack -to [get_pins $register/D]], \
                                 [path_slack max slow -from [get_pins $register/CLK]])}]
  }
  return $worst
}

# Endpoints under a margin at a corner, with their sign-off slack.
proc failing {side corner margin} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max [expr {$margin + 5}] \
                  -group_path_count 100000] {
    set slack [signoff_slack $path $side $corner]
    set name [get_full_name [get_property $path endpoint]]
    if {$slack < $margin && (![dict exists $found $name] || $slack < [dict get $found $name])} {
      dict set found $name $slack
    }
  }
  return $found
}

proc worst {side corner} {
  set worst [worst_slack -$side -corner $corner]
  foreach path [find_timing_paths -path_delay $side -scenes $corner -slack_max [expr {$worst + 10}] \
                  -group_path_count 1000] {
    set worst [expr {min($worst, [signoff_slack $path $side $corner])}]
  }
  return $worst
}

proc corner_slacks {label} {
  set met 1
  foreach corner {slow typical fast} {
    set setup [worst max $corner]
    set hold [worst min $corner]
    puts [format "eco: %s %s setup %.2f hold %.2f" $label $corner $setup $hold]
    if {($corner eq "slow" && $setup < $::target) || ($corner in $::hold_corners && $hold < $::target)} {
      set met 0
    }
  }
  return $met
}

# Other threshold voltages and, for buffers, other sizes and the delay cells.
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f HB1xp67 HB2xp67 HB3xp67 HB4xp67}
proc variants {master} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> family vt]} {
    return {}
  }
  set families [list $family]
  if {$family in $::buffer_sizes} {
    set families $::buffer_sizes
  }
  set found {}
  foreach name $families {
    foreach other {R L SL} {
      set candidate ${name}_ASAP7_75t_$other
      if {$candidate ne $master && [get_lib_cells -quiet $candidate] ne ""} {
        lappend found $candidate
      }
    }
  }
  return $found
}

# Trial of every variant of one cell: a change stands where it gains more than 0.1 ps on
# the slack in question and keeps the other check's floor. The swaps keep the extracted
# wires, so each trial is judged on the extraction.
proc try_variants {inst gain keep floor} {
  set name [$inst getName]
  set original [[$inst getMaster] getName]
  set best $original
  set best_slack [{*}$gain]
  foreach candidate [variants $original] {
    replace_cell $name $candidate
    set slack [{*}$gain]
    if {$slack > $best_slack + 0.1 && [{*}$keep] >= $floor} {
      set best $candidate
      set best_slack $slack
    }
  }
  replace_cell $name $best
  return [expr {$best ne $original}]
}

# earliest arrival at a pin over corners and edges
proc earliest_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

proc editable {pin} {
  if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
    return ""
  }
  set inst [$::block findInst [get_full_name [$pin instance]]]
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
    return ""
  }
  return $inst
}

set met [signoff_view before]
corner_slacks before
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# port buffers
# A data port that meets anything but a buffer or an inverter gets a buffer of its own,
# kept through the repairs below. Setup repair after the clock tree can take out a port's
# plain input buffer (dst_valid lost its buffer so), so every port is checked again here.
set ports {}
if {$::env(ECO_PORT_BUFFERS)} {
  set ports [$block getBTerms]
}
set port_buffers 0
foreach bterm $ports {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk reg_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] \
                  -buffer_name port_buf -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
                  -buffer_name port_buf -net_name port_net]
  }
  set_dont_touch $buffer
  puts "eco: [$bterm getName] gets [get_full_name $buffer]"
  incr port_buffers
}
puts "eco: $port_buffers ports get a buffer of their own"

# rounds of edits, routing and extraction
set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds && (!$met || $port_buffers)} {incr round} {
  set port_buffers 0
  global_route -start_incremental

  # useful skew at port registers
  # Where a register named by ECO_SKEW_REGISTERS still misses setup, the failing registers of
  # each clock leaf net get their clock through a buffer of their own, while their hold and
  # the paths they launch keep the margins. The buffer's delay stays well inside the port
  # registers' 5% band around their mean (checked by make port-skew). Each register is
  # skewed once.
  set skew_changes 0
  if {[info exists ::env(ECO_SKEW_REGISTERS)] && $::env(ECO_SKEW_REGISTERS) ne ""} {
    # A skewed group that still misses after routing may take a slower buffer, gaining at
    # most skew_step more.
    set regrow {}
    dict for {name slack} [failing max slow $setup_margin] {
      set register [file dirname $name]
      if {[dict exists $skewed $register]} {
        dict set regrow [dict get $skewed $register] 1
      }
    }
    foreach buffer_name [dict keys $regrow] {
      set registers [dict get $skew_groups $buffer_name]
      set data_pins [lmap register $registers {string cat $register /D}]
      set keep [list skew_keep $registers]
      set floor [expr {min($hold_margin, [{*}$keep])}]
      set before [skew_setup $data_pins]
      set original [[[$block findInst $buffer_name] getMaster] getName]
      set best $original
      set best_slack $before
      foreach candidate [lrange $::skew_buffers [expr {[lsearch $::skew_buffers $original] + 1}] end] {
        replace_cell $buffer_name $candidate
        set slack [skew_setup $data_pins]
        if {$slack - $before > $::skew_step || [{*}$keep] < $floor || [skew_offset $registers] > $::skew_band} {
          continue
        }
        if {$slack > $best_slack + 0.1} {
          set best $candidate
          set best_slack $slack
        }
        if {$best_slack >= $setup_margin} {
          break
        }
      }
      replace_cell $buffer_name $best
      if {$best ne $original} {
        puts "eco: round $round, $buffer_name from $original to $best, setup [format %.2f $best_slack]"
        incr skew_changes
      }
    }

    set groups {}
    dict for {name slack} [failing max slow $setup_margin] {
      set register [file dirname $name]
      if {![string match $::env(ECO_SKEW_REGISTERS) $register] || [dict exists $skewed $register]} {
        continue
      }
      set clock_pin [get_pins $register/CLK]
      dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $register
    }
    dict for {net registers} $groups {
      set late_by [skew_offset $registers]
      if {$late_by > $::skew_band - $::skew_headroom} {
        puts "eco: round $round, [llength $registers] registers on $net already [format %.1f $late_by] ps after their port registers' mean, not skewed"
        continue
      }
      set clock_pins [get_pins [lmap register $registers {string cat $register /CLK}]]
      set data_pins [lmap register $registers {string cat $register /D}]
      set keep [list skew_keep $registers]
      set floor [expr {min($hold_margin, [{*}$keep])}]
      set before [skew_setup $data_pins]
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pins \
                    -buffer_name skew_buf -net_name skew_net]
      set inst [$block findInst [get_full_name $buffer]]

      # The fastest buffer that brings setup to the margin is taken, or else the one that
      # gains most within the cap; its delay is about the setup it gains.
      set best ""
      set best_slack -1e9
      foreach candidate $::skew_buffers {
        replace_cell [$inst getName] $candidate
        set slack [skew_setup $data_pins]
        if {$slack - $before > $::skew_cap || [{*}$keep] < $floor || [skew_offset $registers] > $::skew_band} {
          continue
        }
        if {$best eq "" || ($best_slack < $setup_margin && $slack > $best_slack + 0.1)} {
          set best $candidate
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        set best [lindex $::skew_buffers 0]
        replace_cell [$inst getName] $best
        set best_slack [skew_setup $data_pins]
      }
      replace_cell [$inst getName] $best
      foreach register $registers {
        dict set skewed $register [$inst getName]
      }
      dict set skew_groups [$inst getName] $registers

      puts "eco: round $round, [llength $registers] registers on $net skewed by $best, setup [format %.2f $best_slack],\
        [format %.1f [skew_offset $registers]] ps after their port registers' mean"
      incr skew_changes
    }

    # A skewed register's scan input comes straight from the chain's previous register, so
    # where its hold falls under the margin it takes a delay cell, the smallest that serves.
    # Each round checks every skewed register again on its new wires.
    foreach register [dict keys $skewed] {
      set scan_pin [get_pins -quiet $register/SI]
      if {$scan_pin eq "" || [dict exists $scan_held $register] || [hold_slack -to $scan_pin] >= $hold_margin} {
        continue
      }
      set delay [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $scan_pin \
                   -buffer_name scan_hold_buf -net_name scan_hold_net]
      set delay_inst [$block findInst [get_full_name $delay]]
      foreach candidate $::scan_hold_cells {
        replace_cell [$delay_inst getName] $candidate
        if {[hold_slack -to $scan_pin] >= $hold_margin} {
          break
        }
      }
      dict set scan_held $register 1
      puts "eco: round $round, $register/SI held by [[$delay_inst getMaster] getName], hold [format %.2f [hold_slack -to $scan_pin]]"
    }
  }
  puts "eco: round $round, $skew_changes skew buffers"

  # setup
  # Each cell on a late path, hold buffers and the port's input buffer included, is tried
  # in the other threshold voltages and buffer sizes. Hold through the cell may fall to the
  # hold margin, since most late port paths have 10 to 20 ps of hold to spare at FF.
  set setup_changes 0
  set ends [failing max slow $setup_margin]
  puts "eco: round $round, [dict size $ends] endpoints under the setup margin of $setup_margin"
  dict for {name slack} $ends {
    set end [get_pins $name]
    set path [lindex [find_timing_paths -to $end -path_delay max -scenes slow -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[path_slack max slow -to $end] >= $setup_margin} {
        break
      }
      set inst [editable $pin]
      if {$inst eq ""} {
        continue
      }
      set floor [expr {min($hold_margin, [hold_slack -through $pin])}]
      incr setup_changes [try_variants $inst [list path_slack max slow -to $end] [list hold_slack -through $pin] $floor]
    }
  }
  puts "eco: round $round, $setup_changes cells changed for setup"

  # hold
  # Cells on an early path are tried from the register back, slower threshold voltages and
  # smaller buffers and delay cells first in effect, as long as the slow corner keeps the
  # setup margin through them.
  set hold_changes 0
  set ends {}
  foreach corner $hold_corners {
    dict for {name slack} [failing min $corner $hold_margin] {
      dict set ends $name 1
    }
  }
  puts "eco: round $round, [dict size $ends] endpoints under the hold margin of $hold_margin"
  foreach name [dict keys $ends] {
    set end [get_pins $name]
    set paths {}
    foreach corner $hold_corners {
      lappend paths {*}[find_timing_paths -to $end -path_delay min -scenes $corner -group_path_count 1]
    }
    foreach path $paths {
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[hold_slack -to $end] >= $hold_margin} {
          break
        }
        set inst [editable $pin]
        if {$inst eq ""} {
          continue
        }
        set floor [expr {min($setup_margin, [path_slack max slow -through $pin])}]
        incr hold_changes [try_variants $inst [list hold_slack -to $end] [list path_slack max slow -through $pin] $floor]
      }
    }
  }
  puts "eco: round $round, $hold_changes cells changed for hold"

  # hold in the shift mode
  # The shift mode times paths that the functional constraints leave out (scan paths between
  # the two clocks, the scan outputs), which this session does not see. Where such a path
  # misses the hold margin in the shift mode's own timing and meets it in the functional
  # mode, a delay cell goes in front of its endpoint: the smallest whose added delay at the
  # earliest corner covers the miss, or the largest that keeps the functional setup margin
  # through the endpoint (a crossing's bound, say). An endpoint whose functional setup at
  # the slow corner has less than shift_hold_headroom to spare takes none (the smallest
  # cell adds about 20 ps there) and is left to the routed gate.
  set other_changes 0
  dict for {name slack} $::other_hold {
    if {$slack >= $hold_margin} {
      continue
    }
    set end [get_ports -quiet $name]
    if {$end eq ""} {
      set end [get_pins $name]
    }
    if {[hold_slack -to $end] < $hold_margin} {
      continue
    }
    set setup [path_slack max slow -to $end]
    if {$setup < $setup_margin + $::shift_hold_headroom} {
      puts "eco: round $round, $name (shift hold [format %.2f $slack]) has [format %.2f $setup] ps of functional setup, left"
      continue
    }
    set floor $setup_margin
    set driver [get_pins -of_objects [get_nets -of_objects $end] -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "eco: round $round, $name misses shift hold but has no single driving pin, left"
      continue
    }
    set before [earliest_arrival $driver]
    set delay [insert_buffer -buffer_cell [lindex $::scan_hold_cells 0] -load_pins $end \
                 -buffer_name shift_hold_buf -net_name shift_hold_net]
    set delay_inst [$block findInst [get_full_name $delay]]
    set need [expr {$hold_margin - $slack}]
    set best [lindex $::scan_hold_cells 0]
    foreach candidate $::scan_hold_cells {
      replace_cell [$delay_inst getName] $candidate
      if {$candidate ne $best && [path_slack max slow -to $end] < $floor} {
        break
      }
      set best $candidate
      if {[earliest_arrival [get_pins [$delay_inst getName]/Y]] - $before >= $need} {
        break
      }
    }
    replace_cell [$delay_inst getName] $best
    set gain [expr {[earliest_arrival [get_pins [$delay_inst getName]/Y]] - $before}]
    puts "eco: round $round, $name (shift hold [format %.2f $slack]) behind $best, [format %.2f $gain] ps later,\
      functional setup [format %.2f [path_slack max slow -to $end]]"
    incr other_changes
  }
  puts "eco: round $round, $other_changes delay cells for shift hold"
  corner_slacks "round $round edited"

  # placement of the new and changed cells
  # Only cells that are new or changed may move: the rest are locked for the legalizer and
  # placed again afterwards.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: round $round, [llength $changed] cells new or changed"
  if {![llength $changed]} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    break
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of the changed nets
  set touched_nets {}
  foreach inst $changed {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round, [dict size $touched_nets] nets routed again"
  global_route -end_incremental

  # detailed routing
  # The router can stop with DRT-1231 (a pin without an access point) on nets beside the
  # edits; their wires are destroyed as well and the route is run again.
  set final_drc $drc_report
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    if {![regexp {DRT-1231} $message]} {
      error $message
    }
    puts "eco: $message"
    foreach name [regexp -all -inline {[^\s,]+} [lindex [split $message :] end]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }

  # timing on the new wires
  extract round$round
  set met [signoff_view round$round]
  corner_slacks "round $round routed"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULTS)/6_1_fill.odb

# timing and router markers of the final layout, for the routed gate
# The fill adds no signal pin, so the last view stands for the filled layout.
set out [open $::env(ECO_REPORTS)/5_4_eco_final.txt w]
puts $out "view $view_label"
puts $out "drc $final_drc"
foreach entry $view_worst {
  puts $out "slack $entry"
}
puts $out end
close $out

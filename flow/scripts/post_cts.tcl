# After the clock tree: the SRAMs' clock pins join the register tree, the constraints are
# read again so that the port budgets count from the tree's mean arrival, and setup and
# hold are repaired.

# Each SRAM gets a buffer of its own beside the register leaf buffer nearest to its clock
# pins, of the same cell and on the same net, so that it sits at the registers' level of
# the tree.
set block [ord::get_db_block]

# Whether a tree buffer is reached from the clock port through buffers alone, so that no
# clock gate lies ahead of it.
proc fcor_ungated {buffer} {
  while {1} {
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set next ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set next [$it getInst]
      }
    }
    if {$next eq "" || ![string match BUF* [[$next getMaster] getName]]} {
      return 0
    }
    set buffer $next
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $leaves [$net getName]]} {
      continue
    }
    set driver ""
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
        break
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || ![fcor_ungated [$driver getInst]]} {
      continue
    }
    dict set leaves [$net getName] [$driver getInst]
  }
}
if {![dict size $leaves] && [info exists ::fcor_macro_clock_pins] && [llength $::fcor_macro_clock_pins]} {
  error "post_cts: no register clock leaf found"
}
set macro_pins {}
if {![info exists ::fcor_macro_clock_pins]} {
  set ::fcor_macro_clock_pins {}
}
foreach entry $::fcor_macro_clock_pins {
  lassign $entry inst_name pin old_net
  dict lappend macro_pins $inst_name $pin
}
dict for {inst_name pins} $macro_pins {
  set inst [$block findInst $inst_name]
  lassign [lrange [[$inst findITerm [lindex $pins 0]] getAvgXY] 1 2] x y
  set best ""
  dict for {name leaf} $leaves {
    lassign [lrange [[$leaf findITerm Y] getAvgXY] 1 2] lx ly
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $d < $best_d} {
      set best $leaf
      set best_d $d
    }
  }
  set parent [[$best findITerm A] getNet]
  set loads {}
  foreach pin $pins {
    [$inst findITerm $pin] connect $parent
    lappend loads [get_pins "$inst_name/$pin"]
  }
  set dbu [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkbuf_macro -net_name clknet_macro]
  puts [format "post_cts: %s (%s) on a %s beside %s, %.1f um away" $inst_name [join $pins ,] \
          [[$best getMaster] getName] [$best getName] [expr {double($best_d) / $dbu}]]
}

# constraints as for sign-off, against the built tree
source [file join [file dirname [info script]] flow_constraints.tcl]

# Every data port that meets logic keeps a buffer of its own. Setup repair may have taken
# out the one that the floorplan put on such a port, so it is put back here and kept through
# the repairs ahead. A port that meets only buffers or the data pins of registers needs none.
proc fcor_port_ok {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    return 1
  }
  return [expr {[$master isSequential] && [[$iterm getMTerm] getSigType] ne "CLOCK"}]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk reg_clk}} {
    continue
  }
  set pins [$net getITerms]
  if {![llength $pins]} {
    continue
  }
  set ok 1
  foreach iterm $pins {
    if {![fcor_port_ok $iterm]} {
      set ok 0
    }
  }
  if {$ok} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name port_buf]
  } else {
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] -buffer_name port_buf]
  }
  set_dont_touch $buffer
  incr port_buffers
}
puts "post_cts: $port_buffers ports get a buffer of their own"

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

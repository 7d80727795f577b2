# Before the clock tree: take the SRAMs' clock pins off the clock net, so that the tree
# builder balances the registers alone. post_cts.tcl hangs each pin on the leaf of the
# register tree nearest to it, so that an SRAM is clocked with the registers around it
# that drive its inputs and take its read data.

set ::fcor_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts_macro_clocks: [$inst getName]/$pin is not connected"
    }
    lappend ::fcor_macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
    incr found
  }
  if {!$found} {
    error "cts_macro_clocks: [$inst getName] ([[$inst getMaster] getName]) has no clock pin"
  }
}
puts "cts_macro_clocks: [llength $::fcor_macro_clock_pins] macro clock pins taken off for the tree"

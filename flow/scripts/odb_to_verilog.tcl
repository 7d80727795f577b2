# Write a stage's database as a Verilog netlist for the equivalence check
read_db $::env(STAGE_ODB)

# Taps, end caps, fillers and decaps have no signal pins and no logic, so they are left out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(STAGE_VERILOG)

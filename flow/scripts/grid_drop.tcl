# Static drop of a level's grid from its bump patches, with each hardened block's power

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        error "grid_drop: cannot read '$path'"
    }
}

# libraries and layout
foreach lib $::env(GRID_LIBS) {
    need_file $lib
    read_liberty $lib
}
need_file $::env(GRID_ODB)
read_db $::env(GRID_ODB)
need_file $::env(GRID_SDC)
read_sdc $::env(GRID_SDC)
source [file join [file dirname [info script]] rc.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A grid under study replaces the one in the database.
if {[info exists ::env(GRID_PDN)] && $::env(GRID_PDN) ne ""} {
    pdngen -ripup
    source $::env(GRID_PDN)
    pdngen
    if {[info exists ::env(GRID_POST_PDN)] && $::env(GRID_POST_PDN) ne ""} {
        source $::env(GRID_POST_PDN)
    }
}

# hardened blocks
# Each copy draws its own sign-off run's power, spread by the analysis over its supply pins.
set block_power [dict create {*}$::env(GRID_BLOCK_POWER)]
set copies 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $block_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power $master]
        incr copies
    }
}
puts "grid_drop: $copies block copies at their own power"

# activity of the level's own cells
set_power_activity -input -activity 0.2
set_power_activity -input_port core_clk -activity 2.0
with_output_to_variable power {report_power}
puts $power

set report [open $::env(GRID_REPORT) w]
foreach {net_name volts} {VDD 0.7 VSS 0.0} {
    # sources: the net's pins on its top layer, a square of the pin's width each
    set sources [file rootname $::env(GRID_REPORT)]_$net_name.vsrc
    set stream [open $sources w]
    set count 0
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set size [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
            puts $stream [format "%.3f, %.3f, %.3f, %.2f" $x $y $size $volts]
            incr count
        }
    }
    close $stream
    if {!$count} {
        error "grid_drop: $net_name has no pin"
    }

    set voltages [file rootname $::env(GRID_REPORT)]_$net_name.voltage.csv
    with_output_to_variable result {analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages}
    puts $result
    puts $report "$net_name: $count source patches"
    puts $report $result
}
close $report

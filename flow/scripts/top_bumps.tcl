# Bump pads as patches of M9: the supply pins are the parts of each rail's M9 fingers
# that lie under a pad
#
# Rows of bumps stand 50 um apart, centred on the strip, and each group of M9 fingers
# carries one column of its rail's bumps. The fingers stay whole between the rows, but a
# rail is fed only where a pad sits.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set m9 [$tech findLayer M9]
set pad [expr {round(16.0 * $dbu)}]
set pitch [expr {round(50.0 * $dbu)}]
set core [$block getCoreArea]

# rows of bumps that fit inside the core
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows {}
for {set offset [expr {-4 * $pitch}]} {$offset <= 4 * $pitch} {incr offset $pitch} {
    set center [expr {$middle + $offset + $pitch / 2}]
    if {$center - $pad / 2 >= [$core yMin] && $center + $pad / 2 <= [$core yMax]} {
        lappend rows $center
    }
}
if {![llength $rows]} {
    error "top_bumps: no row of bumps fits the core"
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # fingers, and the columns they form: fingers less than a pad apart share a pad
    set fingers {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
                lappend fingers [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    set fingers [lsort -integer -index 0 $fingers]
    set columns {}
    set column {}
    foreach finger $fingers {
        if {[llength $column] && [lindex $finger 2] - [lindex $column 0 0] > $pad} {
            lappend columns $column
            set column {}
        }
        lappend column $finger
    }
    if {[llength $column]} {
        lappend columns $column
    }
    if {![llength $columns]} {
        error "top_bumps: $net_name has no M9 finger"
    }

    # the pads' patches are the rail's pins
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "top_bumps: no supply pin $net_name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set patches 0
    foreach column $columns {
        foreach center $rows {
            set y1 [expr {$center - $pad / 2}]
            set y2 [expr {$center + $pad / 2}]
            set bpin [odb::dbBPin_create $bterm]
            foreach finger $column {
                lassign $finger x1 fy1 x2 fy2
                if {$fy1 > $y1 || $fy2 < $y2} {
                    error "top_bumps: an M9 finger of $net_name ends inside a pad"
                }
                odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
            }
            $bpin setPlacementStatus FIRM
            incr patches
        }
    }
    puts "top_bumps: $net_name has $patches bump patches, [llength $columns] columns in [llength $rows] rows"
}

# Bump pads as patches of M9: cut the M9 straps to the pads and make the pads the supply pins
#
# Rows of bumps stand 50 um apart, centred on the strip. Each rail's M9 strap keeps a
# 16 um square under every row, and the M8 to M9 vias outside the squares go with the rest
# of the strap, so a rail is fed only where a bump sits.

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

proc inside {x y patches} {
    foreach patch $patches {
        lassign $patch x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set patches {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
                continue
            }
            set x1 [$sbox xMin]
            set x2 [$sbox xMax]
            odb::dbSBox_destroy $sbox
            foreach center $rows {
                set y1 [expr {$center - $pad / 2}]
                set y2 [expr {$center + $pad / 2}]
                odb::dbSBox_create $swire $m9 $x1 $y1 $x2 $y2 STRIPE
                lappend patches [list $x1 $y1 $x2 $y2]
            }
        }
    }

    # vias that no longer land on M9
    set removed 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getBlockVia]
            set top [expr {$via ne "NULL" ? [$via getTopLayer] : [[$sbox getTechVia] getTopLayer]}]
            if {[$top getName] eq "M9" && ![inside [$sbox xCenter] [$sbox yCenter] $patches]} {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }

    # the patches are the rail's pins
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        error "top_bumps: no supply pin $net_name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach patch $patches {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 {*}$patch
        $bpin setPlacementStatus FIRM
    }
    puts "top_bumps: $net_name has [llength $patches] bump patches in [llength $rows] rows, $removed M9 vias removed"
}

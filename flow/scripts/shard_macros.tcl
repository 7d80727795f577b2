# Shard macro placement, in the R0 frame (west is the outer edge, east faces the center)
#
# The sketch banks stand in four columns, one per sketch row. Rows 0 and 1 face each other
# across one logic channel, rows 2 and 3 across another, so every bank's pin edge (M4, on
# the macro's west side in R0) faces the channel where its row's read-modify-write logic
# sits. The key table and the two context banks stand at the inner edge with their pins
# toward the lane back end.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($::dbu)}]
set core_right [expr {[$core xMax] / double($::dbu)}]
set core_bottom [expr {[$core yMin] / double($::dbu)}]
set core_top [expr {[$core yMax] / double($::dbu)}]
set ::site 0.054
set ::row 0.27

# A macro's bottom edge goes on a multiple of 2.16 um (eight rows, 45 M4 tracks), so its
# cut rows line up and its M4 pins sit on tracks, mirrored or not.
set ::lattice 2.16

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Each macro keeps a 1 um halo, inside which the cut rows take no cells. Its pin edge gets
# a 3 um strip that global placement fills only to half, which leaves room for the hold
# buffers that every SRAM input needs.
proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [snap $x $::site] [snap $y $::lattice]] -orientation $orientation
    $inst setPlacementStatus FIRM
    set halo [expr {round(1.0 * $::dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo

    # The strip starts clear of the endcaps that close the cut rows at the halo.
    set box [$inst getBBox]
    set strip [expr {round(3.0 * $::dbu)}]
    set endcap [expr {round(0.5 * $::dbu)}]
    if {$orientation eq "MY"} {
        set left [expr {[$box xMax] + $halo + $endcap}]
    } else {
        set left [expr {[$box xMin] - $halo - $endcap - $strip}]
    }
    set blockage [odb::dbBlockage_create [ord::get_db_block] $left [$box yMin] [expr {$left + $strip}] [$box yMax]]
    $blockage setMaxDensity 50.0
}

# macros by query (the database escapes the brackets of generate names)
set banks [dict create]
set contexts [dict create]
set key_table {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "fakeregfile_64x64" && [regexp {gen_row\\?\[(\d+)\\?\].*gen_bank\\?\[(\d+)\\?\]} $name -> sketch_row bank]} {
        dict set banks $sketch_row $bank $inst
    } elseif {$master eq "fakeregfile_64x64" && [regexp {u_context.*\[(\d+)\\?\]} $name -> way]} {
        dict set contexts $way $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend key_table $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "shard_macros: $name ($master) has no place in the plan"
    }
}
if {[dict size $banks] != 4 || [dict size $contexts] != 2 || [llength $key_table] != 1} {
    error "shard_macros: expected 16 sketch banks, 2 context banks and 1 key table"
}

lassign [size_of [dict get $banks 0 0]] bank_width bank_height
lassign [size_of [lindex $key_table 0]] table_width table_height

# widths across the shard: margin, row 0, channel, rows 1 and 2 back to back, channel,
# row 3, lane back end, key table column
set edge_margin 2.0
set bank_span [expr {ceil($bank_width / $::site - 1e-6) * $::site}]
set free [expr {$core_right - $core_left - 2 * $edge_margin - 4 * $bank_span - $table_width}]
set channel [snap [expr {0.3 * $free}] $::site]
set first [snap [expr {$core_left + $edge_margin}] $::site]
# Rows 1 and 2 stand one site apart, since banks that stand 10 nm apart break the spacing
# of their M1 to M3 obstructions.
set column_x [list \
    $first \
    [expr {$first + $bank_span + $channel}] \
    [expr {$first + 2 * $bank_span + $channel + $::site}] \
    [expr {$first + 3 * $bank_span + 2 * $channel + $::site}]]
set column_orientation {MY R0 MY R0}

# Banks of a column stand on a 28.08 um pitch (104 rows, 585 M4 tracks), centred between
# the north and south lane logic.
set bank_pitch [expr {ceil($bank_height / $::row - 1e-6) * $::row}]
set column_height [expr {4 * $bank_pitch}]
set column_bottom [snap [expr {($core_bottom + $core_top - $column_height) / 2.0}] $::lattice]
for {set sketch_row 0} {$sketch_row < 4} {incr sketch_row} {
    for {set bank 0} {$bank < 4} {incr bank} {
        put [dict get $banks $sketch_row $bank] [lindex $column_x $sketch_row] \
            [expr {$column_bottom + $bank * $bank_pitch}] [lindex $column_orientation $sketch_row]
    }
}

# key table at the inner edge, context banks above and below it against the same edge
set table_x [expr {$core_right - $edge_margin - $table_width}]
set table_y [snap [expr {($core_bottom + $core_top - $table_height) / 2.0}] $::lattice]
put [lindex $key_table 0] $table_x $table_y R0
set context_x [expr {$core_right - $edge_margin - $bank_width}]
set above [expr {ceil(($table_y + $table_height) / $::lattice) * $::lattice}]
set below [expr {floor(($table_y - $bank_height) / $::lattice) * $::lattice}]
put [dict get $contexts 0] $context_x $above R0
put [dict get $contexts 1] $context_x $below R0

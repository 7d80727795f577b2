# Regions of the top strip, from the outline (build/fcor/outline.mk)
#
# West to east: an end strip, u_shard0 to u_shard2, the center region, u_shard3 to
# u_shard5 and the other end strip, with equal gaps between neighbours. The north and south
# channels take the height above and below the shards.

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {[$die dx] / double($::dbu)}]
set ::die_height [expr {[$die dy] / double($::dbu)}]
set ::shard_width $::env(FCOR_SHARD_WIDTH)
set ::shard_height $::env(FCOR_SHARD_HEIGHT)
set ::center_width $::env(FCOR_CENTER_WIDTH)

# Shard edges go on the M4 and M5 track pitch (0.048 um), whose offset is the same in the
# shard and in the top, so every shard pin lands on a top track. A mirrored shard's pins
# count from its east edge, so its west edge sits at the pitch less the width's remainder.
set ::track 0.048
proc on_pitch {value remainder} {
    expr {round(($value - $remainder) / $::track) * $::track + $remainder}
}
set mirror_remainder [expr {fmod($::track - fmod($::shard_width - 2 * 0.012, $::track), $::track)}]

set ::shard_bottom [on_pitch [expr {($::die_height - $::shard_height) / 2.0}] 0.0]
set ::shard_top [expr {$::shard_bottom + $::shard_height}]

# The end shards' outer chain inputs are tied low. Each end keeps a strip of rows, 1.5 um
# inside the core margin and clear of the 0.5 um row halo (MACRO_ROWS_HALO_X), where the
# tie cells stand next to their pins, because a tie cell in a channel would wire its pin
# over the shard. The gaps give up what the strips take.
set core_margin [expr {[[$block getCoreArea] xMin] / double($::dbu)}]
set end_margin [expr {$core_margin + 1.5 + 0.5}]
set ::gap [expr {($::die_width - 6 * $::shard_width - $::center_width - 2 * $end_margin) / 6.0}]
set ::shard_x {}
set x $end_margin
for {set index 0} {$index < 3} {incr index} {
    lappend ::shard_x [on_pitch $x 0.0]
    set x [expr {$x + $::shard_width + $::gap}]
}
set ::center_left [expr {[lindex $::shard_x 2] + $::shard_width + $::gap}]
set ::center_right [expr {$::center_left + $::center_width}]
set x [expr {$::center_right + $::gap}]
for {set index 3} {$index < 6} {incr index} {
    lappend ::shard_x [on_pitch $x $mirror_remainder]
    set x [expr {$x + $::shard_width + $::gap}]
}
set ::center_right [expr {[lindex $::shard_x 3] - $::gap}]

# Top placement of the six shards: three R0 west of the center region, three MY east of it

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set shard_width $::env(FCOR_SHARD_WIDTH)
set center_width $::env(FCOR_CENTER_WIDTH)
set channel $::env(FCOR_CHANNEL)
set gap $::env(FCOR_GAP)

# shards by query, west to east by their index
set shards [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fcor_shard" && [regexp {u_shard(\d+)} [$inst getName] -> index]} {
        dict set shards $index $inst
    }
}
if {[dict size $shards] != 6} {
    error "top_macros: expected six shards, found [dict size $shards]"
}

# Each shard's inner edge faces the center: the west half is R0, the east half mirrored.
set y [expr {round(($core_bottom + $channel) / 0.27) * 0.27}]
set x [expr {$core_left + $gap}]
for {set index 0} {$index < 6} {incr index} {
    set orientation [expr {$index < 3 ? "R0" : "MY"}]
    if {$index == 3} {
        set x [expr {$x + $center_width + $gap}]
    }
    set inst [dict get $shards $index]
    place_macro -macro_name [$inst getName] -location [list [expr {round($x / 0.054) * 0.054}] $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set x [expr {$x + $shard_width + $gap}]
}

# Top placement of the six shards: three R0 west of the center region, three MY east of it

source [file join [file dirname [info script]] top_regions.tcl]

# shards by query, west to east by their index
set shards [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fcor_shard" && [regexp {^u_shard(\d+)$} [$inst getName] -> index]} {
        dict set shards $index $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "top_macros: [$inst getName] ([[$inst getMaster] getName]) has no place in the plan"
    }
}
if {[dict size $shards] != 6} {
    error "top_macros: expected six shards, found [dict size $shards]"
}

# Each shard's inner edge faces the center, so the east half is mirrored.
for {set index 0} {$index < 6} {incr index} {
    set inst [dict get $shards $index]
    set orientation [expr {$index < 3 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list [lindex $::shard_x $index] $::shard_bottom] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "top_macros: %s %s at %.3f %.3f" [$inst getName] $orientation \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

# The shard band outside the center region, gaps and ends included, takes no top cell, so
# the top's own cells go into the center region and the two channels.
proc to_dbu {value} {
    expr {round($value * $::dbu)}
}
set band_bottom [to_dbu $::shard_bottom]
set band_top [to_dbu $::shard_top]
set west_end [to_dbu [lindex $::shard_x 0]]
set east_end [to_dbu [expr {[lindex $::shard_x 5] + $::shard_width}]]
odb::dbBlockage_create $block $west_end $band_bottom [to_dbu $::center_left] $band_top
odb::dbBlockage_create $block [to_dbu $::center_right] $band_bottom $east_end $band_top

# Rows in the band keep only their stretches over the center region and the end strips.
# The pieces left in the gaps would otherwise get endcaps and taps under the blockages.
set halo [to_dbu $::env(MACRO_ROWS_HALO_Y)]
set core [$block getCoreArea]
set core_left [$core xMin]
set stretches [list [list $core_left $west_end] \
    [list [to_dbu $::center_left] [to_dbu $::center_right]] [list $east_end [$core xMax]]]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $band_bottom - $halo || [$box yMin] >= $band_top + $halo} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    set piece 0
    foreach stretch $stretches {
        lassign $stretch from to
        set first [expr {int(ceil(double($from - $core_left) / $site_width))}]
        set last [expr {int(floor(double($to - $core_left) / $site_width))}]
        odb::dbRow_create $block ${name}_$piece $site [expr {$core_left + $first * $site_width}] $origin_y \
            $orient $direction [expr {$last - $first}] $site_width
        incr piece
    }
    incr cut
}
puts "top_macros: $cut rows cut to the center region and the end strips"
puts [format "top_macros: center region %.3f to %.3f, gaps %.3f, channels %.3f (south) and %.3f (north) um" \
    $::center_left $::center_right $::gap $::shard_bottom [expr {$::die_height - $::shard_top}]]

# Chain nets between neighbouring shards cross their gap straight on M4. A repair buffer
# on one would stand in a channel and drag the net over a shard, so they are left as wired.
# A net between shards whose pins do not face each other across a gap is left to repair.
set reach [to_dbu [expr {$::gap + 1.0}]]
set chain_nets 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
        continue
    }
    lassign $iterms first second
    if {[[[$first getInst] getMaster] getName] ne "fcor_shard" || [[[$second getInst] getMaster] getName] ne "fcor_shard"} {
        continue
    }
    set first_box [$first getBBox]
    set second_box [$second getBBox]
    if {abs([$first_box xCenter] - [$second_box xCenter]) <= $reach
        && abs([$first_box yCenter] - [$second_box yCenter]) <= [to_dbu 0.1]} {
        $net setDoNotTouch 1
        incr chain_nets
    }
}
puts "top_macros: $chain_nets chain nets between abutting shards kept as wired"

# Top power grid: rails on M1 and M2, straps on M5 and M6 for the top's own rows, M7 straps
# over the whole strip down to the shards' M6 supply pins, M8 and M9 for power only

# global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The center's cells draw some 6 W/mm2, as a shard's do, so the top's own rows get the
# shard's M5 pitch of 2.7 um and M6 at 5.4 um. The M6 straps then take about 22 of the 166
# M6 tracks of a channel, which still leaves the key bus its share. M7 straps cover a fifth
# of the M7 tracks over the center region.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0

# M8 and M9 carry power only, and the kit caps both at 2 um of width with 1 um between
# long edges. M8 is a dense mesh of 1.8 um straps, VDD and VSS alternating at 2.8 um, which
# spreads each bump's current across the strip. On M9 every column of bumps gets a group of
# six 1.8 um fingers of its rail that runs the full height, and flow/scripts/top_bumps.tcl
# makes the pads' patches of those fingers the supply pins. Bumps of one rail stand 50 um
# apart in rows and columns, the other rail's columns halfway between.
# Each rail covers 32% of M8 and 22% of M9, which at the kit's 0.36 ohm a square leaves
# some 1.1 and 1.6 ohm a square for each rail across and along the strip.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0

set m9_finger 1.8
set m9_slot 1.0
set bump_pitch 50.0
foreach {net column} {VDD 10.0 VSS 35.0} {
    for {set finger 0} {$finger < 6} {incr finger} {
        add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_finger -pitch $bump_pitch \
            -offset [expr {$column + $finger * ($m9_finger + $m9_slot)}]
    }
}

# The kit's rules want the V6 and V8 cuts farther apart than the default via arrays set them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# shards
# The M7 straps cross every M6 supply pin of a shard, which runs its full width.
define_pdn_grid -name shards -voltage_domains CORE -macro -cells fcor_shard -halo {0.5 1.0 0.5 1.0}
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078

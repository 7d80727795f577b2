# Top power grid: rails on M1 and M2, straps on M5 and M6 for the top's own rows, M7 straps
# over the whole strip down to the shards' M6 supply pins, M8 and M9 for power only

# global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The M6 straps take about 11 of the 166 M6 tracks of a channel, which leaves the key bus
# its share. M7 straps cover a fifth of the M7 tracks over the center region.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0

# Bump pads: M9 is drawn at the pad width (16 um), one strap group of each rail every
# 50 um, and flow/scripts/top_bumps.tcl cuts it to the pads' patches. The specification's
# IR section asks for less than 1.18% of drop per W/mm2 at the top, against 1.69% for
# single-point bumps at 50 um; a 16 um patch spreads each bump's current over some three M8
# straps of its rail, which on this kit's M9 (0.4 ohm a square) brings that to about 0.8%
# per W/mm2 (estimate), or 1.5% at the shards' 1.9 W/mm2, inside the 2.25% share of the top.
# The kit allows M9 at most 2 um wide, so each strap is slotted into six fingers of 1.8 um
# with the 1 um spacing that long M9 edges need.
set m9_finger 1.8
set m9_slot 1.0
for {set finger 0} {$finger < 6} {incr finger} {
    set offset [expr {10.0 + $finger * ($m9_finger + $m9_slot)}]
    add_pdn_stripe -grid core -layer M9 -width $m9_finger -spacing [expr {25.0 - $m9_finger}] \
        -pitch 50.0 -offset $offset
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

# A top grid far too thin for the strip: M8 at a quarter of the present density and one
# M9 finger for each column of bumps (for the drop estimate's refusal test)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 9.4 -pitch 22.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -nets VDD -width 1.8 -pitch 50.0 -offset 10.0
add_pdn_stripe -grid core -layer M9 -nets VSS -width 1.8 -pitch 50.0 -offset 35.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name shards -voltage_domains CORE -macro -cells fcor_shard -halo {0.5 1.0 0.5 1.0}
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078

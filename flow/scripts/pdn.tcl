# Shard power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6

# global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# M5 straps run north-south across the bank columns and the key table too, so the macros'
# M4 supply bars are tapped along their whole width. M6 carries the pins that the top's
# M7 straps land on. The M5 pitch is 2.7 um: at 5.4 um a cell's M2 rail beside a bank's
# halo ran up to 4.9 um to its nearest via stack and the static drop missed its limit
# (runs/first_layout_pass.rst, the grid trials).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Each macro gets its own M5 straps, dense enough to land on every M4 supply bar. With
# 0.12 um straps at 2.7 um, a sketch bank's supply nodes (about 12 mA a bank at the
# workload) carried the shard's worst drop; 0.216 um at 1.8 um gives each bar more cuts.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 1.8 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

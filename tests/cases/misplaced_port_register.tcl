# Bad case of the port-register clock check: the shard with the register behind one input
# pin moved to the far corner of the core, away from its leaf of the clock tree

foreach lib $::env(CASE_LIBS) {
    read_liberty $lib
}
read_db $::env(CASE_ODB)
read_sdc $::env(CASE_SDC)

set paths [find_timing_paths -from [get_ports $::env(CASE_PORT)] -path_delay max -group_path_count 1]
if {![llength $paths]} {
    error "misplaced_port_register: no path from $::env(CASE_PORT)"
}
set pin [get_property [lindex $paths 0] endpoint]
set block [ord::get_db_block]
set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]

set core [$block getCoreArea]
lassign [$inst getLocation] x y
set x [expr {$x - [$core xMin] < [$core xMax] - $x ? [$core xMax] - [[$inst getMaster] getWidth] : [$core xMin]}]
set y [expr {$y - [$core yMin] < [$core yMax] - $y ? [$core yMax] - [[$inst getMaster] getHeight] : [$core yMin]}]
$inst setLocation $x $y
set dbu [$block getDbUnitsPerMicron]
puts "misplaced_port_register: [$inst getName] moved to ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"

write_db $::env(CASE_OUT)

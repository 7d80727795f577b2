# Views of a hardened level (the shard for the top, or the top for the chip): the LEF
# abstract, or the Liberty view of one corner
#
# Each corner is written in a session of its own. With several corners loaded, every
# view takes the slow corner's clock to output, which would hide hold at the level above.

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set design [[ord::get_db_block] getName]

# abstract
# Every layer the level uses (M1 to M6 in the shard) is blocked over the whole die, so the
# level above routes over it on the next layer alone. The pins stay open at the edges.
if {$::env(VIEW_KIND) eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    exit
}
set corner $::env(VIEW_CORNER)

# constraints
# The view is written from the functional SDC without its set_driving_cell lines,
# because the model would otherwise count the clock port's driving cell into every arc.
set source [open $::env(VIEW_SDC)]
set view_sdc $view_dir/${design}_${corner}_views.sdc
set sdc [open $view_sdc w]
puts $sdc "# Written by flow/scripts/shard_views.tcl from [file tail $::env(VIEW_SDC)], without set_driving_cell"
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\y} $line]} {
        puts $sdc $line
    }
}
close $source
close $sdc
# parasitics
# A routed level brings its extracted parasitics and its clock tree, so the port delays
# count from the tree's mean arrival; a placed one is estimated with ideal clocks.
if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]
} else {
    read_sdc $view_sdc
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

report_checks -path_delay min_max -format end > $view_dir/${design}_$corner.checks.txt
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# Pictures of the placed top, for runs/: the whole strip and the center region
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros, without the supply straps that would hide them
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 1800 {*}$options $::env(IMAGE_FILE)

# the center region, between the inner edges of u_shard2 and u_shard3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set left [expr {[[[$block findInst u_shard2] getBBox] xMax] / double($dbu) - 10.0}]
set right [expr {[[[$block findInst u_shard3] getBBox] xMin] / double($dbu) + 10.0}]
set die [$block getDieArea]
save_image -area [list $left 0 $right [expr {[$die yMax] / double($dbu)}]] -width 900 {*}$options $::env(IMAGE_CENTER_FILE)

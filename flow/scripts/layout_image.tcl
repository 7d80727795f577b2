# Picture of a placed DEF, for runs/
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros, without the supply straps that would hide them
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)

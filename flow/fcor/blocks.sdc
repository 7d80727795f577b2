# fcor, functional mode, for the flow's placement with the shards as timing views

source $::env(FCOR_FUNC_SDC)

# scan hops between shards
# The shards' Liberty views cannot carry the scan_en = 0 condition, so the long hops of the
# scan chains between shards (u_shard2 to u_shard5 crosses the center) show as functional
# paths. Inside a shard scan_in reaches only the SI pins of scan flip-flops, whose SE is
# scan_en, held at 0 by the case analysis above, so no data can take these paths in this
# mode. Sign-off times the layout flat with that case analysis and reads fcor_func.sdc alone.
# Their hold stays timed, so that the repairs also pad the shift hops.
set_false_path -setup -to [get_pins {u_shard*/scan_in[*]}]

# fcor: layout settings by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = fcor
export DESIGN_NICKNAME = fcor
export PLATFORM = asap7

# libraries
# The shards come in as hardened blocks. Until the shard is routed, their views are the
# trial views written from its placement (make shard-views). The SRAM views are loaded
# only so that the SDC's SRAM derates find their cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/fcor_shard_views/fcor_shard.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/fcor_shard_views/fcor_shard_slow.lib \
                         $(PROJECT_DIR)/build/kit/lib/fakeregfile_64x64_typical.lib \
                         $(PROJECT_DIR)/build/kit/lib/fakeram7_64x256_typical.lib
export GDS_ALLOW_EMPTY = fake.*
# The routed shard's GDS is merged into the top's.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/fcor_shard/results/asap7/fcor_shard/eco/6_final.gds

# constraints
# The flow times the shards through their views, as sign-off does.
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/fcor_func.sdc

# floorplan
# The strip, fixed at RTL freeze (flow/fcor/outline.mk, from flow/scripts/outline.py).
include $(PROJECT_DIR)/flow/fcor/outline.mk
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/top_scan_swap.tcl

# The end shards' outer chain inputs are tied low, by tie cells in the end strips
# (flow/scripts/top_regions.tcl).

# macros
# The shards stand in a row, and blockages keep the shard band outside the center region
# free of top cells.
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 1.0

# power
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_bumps.tcl

# routing layers
# M1 carries the cells' pins and rails. M7 is the only signal layer over a shard and runs
# north-south; M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# timing corners
# Repairs after the clock tree judge setup at SS and hold at FF, each with the shard view
# of its own corner.
export SHARD_VIEW_DIR = $(PROJECT_DIR)/build/fcor_shard_views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SHARD_VIEW_DIR)/fcor_shard_slow.lib \
                        $(PROJECT_DIR)/build/kit/lib/fakeregfile_64x64_typical.lib \
                        $(PROJECT_DIR)/build/kit/lib/fakeram7_64x256_typical.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SHARD_VIEW_DIR)/fcor_shard_fast.lib \
                        $(PROJECT_DIR)/build/kit/lib/fakeregfile_64x64_typical.lib \
                        $(PROJECT_DIR)/build/kit/lib/fakeram7_64x256_typical.lib
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/rc.tcl

# clock tree
# The shards' clock pins are sinks with the insertion that their views give, so the trunk
# to each is balanced against the shard's own tree. The trunks run some 500 um along the
# channels, so they are built from the largest buffers only, to keep the insertion (and with
# it the 5% derate on the port paths) short.
export CTS_ARGS = -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
                  -max_skew 25 -max_slew 50 -apply_ndr half
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FCOR_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# fcor_shard: layout settings by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = fcor_shard
export DESIGN_NICKNAME = fcor_shard
export PLATFORM = asap7

# libraries
# The standard cells are timed at SS for placement. The SRAM views are typical only and
# the SDC derates them by 10%.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/kit/lef/fakeregfile_64x64.lef \
                         $(PROJECT_DIR)/build/kit/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/kit/lib/fakeregfile_64x64_typical.lib \
                         $(PROJECT_DIR)/build/kit/lib/fakeram7_64x256_typical.lib
export GDS_ALLOW_EMPTY = fake.*

# constraints
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/fcor_shard_func.sdc

# floorplan
# The outline, fixed at RTL freeze from the synthesized area at 63% utilization
# (flow/fcor_shard/outline.mk, from flow/scripts/outline.py).
include $(PROJECT_DIR)/flow/fcor_shard/outline.mk
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/shard_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/shard_macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# power
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# timing corners
# Repairs after the clock tree judge setup at SS and hold at FF. The SRAMs have a typical
# view only; it stands in both corners with the SDC's 10% derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# wire values: the platform's, with the clock tree's wires on M5
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/rc.tcl

# clock tree
# The tree is built in LVT from large buffers on M5. Its skew limit keeps the port
# registers within 5% of the period of their mean arrival (specification, clock tree),
# and the slew aim keeps the clock pins under the 60 ps limit at the typical corner.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
                  -max_skew 25 -max_slew 45 -apply_ndr half -clone_clock_gates
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/cts_macro_clocks.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
# The port budgets follow the tree, so the repair after it runs in POST_CTS_TCL, after the
# constraints are read again (FCOR_FLOW_SDC).
export SKIP_CTS_REPAIR_TIMING = 1
export FCOR_FLOW_SDC = $(PROJECT_DIR)/flow/sdc/fcor_shard_func.sdc
export HOLD_SLACK_MARGIN = 8
export SETUP_SLACK_MARGIN = 5

# routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# fill
export PRE_FILLCELL_TCL = $(PROJECT_DIR)/flow/scripts/pre_fill.tcl

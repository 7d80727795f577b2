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
# The outline comes from the synthesized area at 63% utilization (flow/scripts/outline.py).
include $(PROJECT_DIR)/build/fcor_shard/outline.mk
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

# fcor: layout settings by stage

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = fcor
export DESIGN_NICKNAME = fcor
export PLATFORM = asap7

# libraries
# The shards come in as hardened blocks, with the views that their own run writes.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PROJECT_DIR)/build/fcor_shard/views/fcor_shard.lef
export ADDITIONAL_LIBS = $(PROJECT_DIR)/build/fcor_shard/views/fcor_shard_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# constraints
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/fcor_func.sdc

# floorplan
# The strip comes from both levels' synthesized areas (flow/scripts/outline.py).
include $(PROJECT_DIR)/build/fcor/outline.mk
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0

# routing layers
# M7 is the only signal layer over a shard, M8 and M9 carry power.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

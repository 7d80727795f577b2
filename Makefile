# Amalfi-FCOR: library, synthesis, layout and checks

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
KIT_DIR := $(BUILD)/kit
LANES ?= 2
PYTHON ?= python3

include tools/tools.mk

COMMON_RTL := rtl/common/fcor_pkg.sv $(filter-out rtl/common/fcor_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
MACRO_RTL := $(sort $(wildcard rtl/macros/*.sv))
SHARD_RTL := rtl/shard/fcor_lookup_pkg.sv $(filter-out rtl/shard/fcor_lookup_pkg.sv,$(sort $(wildcard rtl/shard/*.sv)))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))

ifeq ($(LANES),2)
SYNTH_VARIANT := synth
else
SYNTH_VARIANT := synth_lanes$(LANES)
endif
SHARD_SYNTH := $(BUILD)/fcor_shard/$(SYNTH_VARIANT)
TOP_SYNTH := $(BUILD)/fcor/$(SYNTH_VARIANT)

.PHONY: lib synth-shard synth-top place-shard place-top early check check-withdrawn test-withdrawn check-floorplan test-floorplan test-cell-mix model bench

# macro library set
lib: $(KIT_DIR)/macros.json

$(KIT_DIR)/macros.json: scripts/build_macro_lib.py
	$(PYTHON) scripts/build_macro_lib.py --out $(KIT_DIR)

# synthesis
synth-shard: lib
	$(call synthesize,fcor_shard,$(COMMON_RTL) $(MACRO_RTL) $(SHARD_RTL),flow/sdc/fcor_shard_func.sdc,$(SHARD_SYNTH),LANES=$(LANES),)
	$(PYTHON) scripts/cell_mix.py $(SHARD_SYNTH)/fcor_shard.v

# The top reads the shard as a black box; the shard is hardened on its own.
synth-top: lib
	$(call synthesize,fcor,$(COMMON_RTL) $(MACRO_RTL) $(SHARD_RTL) $(TOP_RTL),flow/sdc/fcor_func.sdc,$(TOP_SYNTH),LANES=$(LANES),fcor_shard)
	$(PYTHON) scripts/cell_mix.py $(TOP_SYNTH)/fcor.v

# floorplan and placement
PNR_THREADS ?= 8
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASR*
orfs_results = $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/base
ORFS_COPY = $(MAKE) -f $(FLOW_HOME)/Makefile $(PNR_VARS) WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/$(1)/synth/$(1).v \
       NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)'
ORFS = $(ORFS_COPY) -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc
PLACE_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing

# outline of the shard and the center region, from both levels' synthesized areas
$(BUILD)/fcor_shard/outline.mk: flow/scripts/outline.py $(BUILD)/fcor_shard/synth/fcor_shard.cells.txt $(BUILD)/fcor/synth/fcor.cells.txt
	$(PYTHON) flow/scripts/outline.py --shard $(BUILD)/fcor_shard/synth/fcor_shard.cells.txt \
	    --top $(BUILD)/fcor/synth/fcor.cells.txt --kit $(KIT_DIR) --out $@

place-shard: lib $(BUILD)/fcor_shard/outline.mk
	$(call ORFS_COPY,fcor_shard) synth
	$(call ORFS,fcor_shard) place
	$(call ORFS,fcor_shard) place_repair_timing
	$(call stage_defs,fcor_shard)

place-top: lib
	$(call ORFS_COPY,fcor) synth
	$(call ORFS,fcor) place
	$(call stage_defs,fcor)

# a DEF beside each stage's database
define stage_defs
	for stage in $(PLACE_STAGES); do \
	    if [ -f $(call orfs_results,$(1))/$$stage.odb ]; then \
	        STAGE_ODB=$(call orfs_results,$(1))/$$stage.odb STAGE_DEF=$(call orfs_results,$(1))/$$stage.def \
	            $(PNR_SHELL) -exit flow/scripts/odb_to_def.tcl > $(call orfs_results,$(1))/$$stage.def.log 2>&1 || exit 1; \
	    fi; \
	done
endef

# constraints before routing
early:
	signoff run signoff/fcor_shard.toml --early $(BUILD)/fcor_shard/synth/fcor_shard.v
	signoff run signoff/fcor.toml --early $(BUILD)/fcor/synth/fcor.v

# withdrawn macro
check-withdrawn: lib
	$(PYTHON) scripts/check_withdrawn.py $(KIT_DIR) $(wildcard $(BUILD)/fcor_shard/synth/*.v $(BUILD)/fcor/synth/*.v) \
	    $(wildcard $(BUILD)/fcor_shard/results/asap7/fcor_shard/base/*.def $(BUILD)/fcor/results/asap7/fcor/base/*.def)

# The check must refuse a netlist that still uses the withdrawn register file.
test-withdrawn:
	! $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn_bank.v

# floorplan and scan targets of the placed shard
SHARD_PLACED := $(BUILD)/fcor_shard/results/asap7/fcor_shard/base/3_6_place_repair_timing.def
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --def $(SHARD_PLACED) --config flow/fcor_shard/config.mk --lef $(KIT_DIR)/lef/*.lef

# The check must refuse a shard whose pins, macros and flip-flops break the plan.
test-floorplan:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_swapped_edges.def --config flow/fcor_shard/config.mk --lef $(KIT_DIR)/lef/*.lef

# The cell mix must refuse a netlist above the SLVT share.
test-cell-mix:
	! $(PYTHON) scripts/cell_mix.py tests/cases/slvt_heavy.v

check: check-withdrawn test-withdrawn test-cell-mix test-floorplan check-floorplan
	signoff run signoff/fcor_shard.toml --only lock,design --out $(BUILD)/signoff-check/fcor_shard
	signoff run signoff/fcor.toml --only lock,design --out $(BUILD)/signoff-check/fcor

# protocol models (outside CI)
model:
	@if [ -d murphi ] && [ -f murphi/Makefile ]; then $(MAKE) -C murphi; else echo "murphi/ has no Makefile yet"; exit 1; fi

bench:
	signoff run signoff/fcor.toml --only lock,design,bench

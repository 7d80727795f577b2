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

# Trial views of the shard for the top, from its latest placement (placed, not routed):
# the LEF abstract, and a Liberty view of each corner (slow, fast and the typical one that
# sign-off's power check reads), each written in a session of its own.
VIEW_DIR := $(BUILD)/fcor_shard_views
SHARD_VIEW_ODB := $(call orfs_results,fcor_shard)/3_6_place_repair_timing.odb
VIEW_MACRO_LIBS := $(KIT_DIR)/lib/fakeregfile_64x64_typical.lib $(KIT_DIR)/lib/fakeram7_64x256_typical.lib
view_libs = $(foreach vt,$(ASAP7_VTS),$(foreach group,$(ASAP7_GROUPS),$(ASAP7_LIB)/asap7sc7p5t_$(subst _SS_,_$(1)_,$(subst %,$(vt),$(group))))) $(VIEW_MACRO_LIBS)
VIEW_CORNER_slow := SS
VIEW_CORNER_fast := FF
VIEW_CORNER_typical := TT
SHARD_VIEWS := $(VIEW_DIR)/fcor_shard.lef $(addprefix $(VIEW_DIR)/fcor_shard_,slow.lib fast.lib typical.lib)

.PHONY: shard-views
shard-views: $(SHARD_VIEWS)

$(SHARD_VIEW_ODB):
	$(MAKE) place-shard

$(VIEW_DIR)/fcor_shard.lef: $(SHARD_VIEW_ODB) flow/scripts/shard_views.tcl
	mkdir -p $(VIEW_DIR)
	VIEW_KIND=lef VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(SHARD_VIEW_ODB) VIEW_LIBS='' \
	    $(PNR_SHELL) -exit flow/scripts/shard_views.tcl > $(VIEW_DIR)/fcor_shard_lef.log 2>&1

$(VIEW_DIR)/fcor_shard_%.lib: $(SHARD_VIEW_ODB) flow/scripts/shard_views.tcl flow/sdc/fcor_shard_func.sdc $(KIT_DIR)/macros.json
	mkdir -p $(VIEW_DIR)
	VIEW_KIND=lib VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(SHARD_VIEW_ODB) \
	    VIEW_SDC=flow/sdc/fcor_shard_func.sdc VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*))' FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_SHELL) -exit flow/scripts/shard_views.tcl > $(VIEW_DIR)/fcor_shard_$*.log 2>&1

# outline of the shard and the center region, from both levels' synthesized areas
$(BUILD)/fcor_shard/outline.mk: flow/scripts/outline.py $(BUILD)/fcor_shard/synth/fcor_shard.cells.txt $(BUILD)/fcor/synth/fcor.cells.txt
	$(PYTHON) flow/scripts/outline.py --shard $(BUILD)/fcor_shard/synth/fcor_shard.cells.txt \
	    --top $(BUILD)/fcor/synth/fcor.cells.txt --kit $(KIT_DIR) --out $@

place-shard: lib $(BUILD)/fcor_shard/outline.mk
	$(call ORFS_COPY,fcor_shard) synth
	$(call ORFS,fcor_shard) place
	$(call ORFS,fcor_shard) place_repair_timing
	$(call stage_defs,fcor_shard)

# outline of the top strip, from the same areas
$(BUILD)/fcor/outline.mk: flow/scripts/outline.py $(BUILD)/fcor_shard/synth/fcor_shard.cells.txt $(BUILD)/fcor/synth/fcor.cells.txt
	$(PYTHON) flow/scripts/outline.py --shard $(BUILD)/fcor_shard/synth/fcor_shard.cells.txt \
	    --top $(BUILD)/fcor/synth/fcor.cells.txt --kit $(KIT_DIR) --out $(BUILD)/fcor/shard_outline.mk --top-out $@

# The top places the shards from their trial views (make shard-views).
place-top: lib $(BUILD)/fcor/outline.mk $(SHARD_VIEWS)
	$(call ORFS_COPY,fcor) synth
	$(call ORFS,fcor) place
	$(call ORFS,fcor) place_repair_timing
	$(call stage_defs,fcor)
	$(MAKE) top-reports

# placement reports of the top at SS, and its picture
TOP_RESULTS = $(call orfs_results,fcor)
TOP_REPORT_LIBS = $(call view_libs,SS) $(VIEW_DIR)/fcor_shard_slow.lib
TOP_REPORTS := $(BUILD)/fcor/reports
.PHONY: top-reports top-image
top-reports:
	mkdir -p $(TOP_REPORTS)
	for stage in 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing; do \
	    REPORT_ODB=$(TOP_RESULTS)/$$stage.odb REPORT_FILE=$(TOP_REPORTS)/$$stage.txt REPORT_SDC=flow/fcor/blocks.sdc FCOR_FUNC_SDC=flow/sdc/fcor_func.sdc \
	        REPORT_LIBS='$(TOP_REPORT_LIBS)' FLOW_HOME=$(FLOW_HOME) \
	        $(PNR_SHELL) -exit flow/scripts/top_place_report.tcl > $(TOP_REPORTS)/$$stage.log 2>&1 || exit 1; \
	done

top-image:
	IMAGE_DEF=$(TOP_RESULTS)/3_6_place_repair_timing.def IMAGE_FILE=runs/fcor_placed.png IMAGE_CENTER_FILE=runs/fcor_placed_center.png \
	    IMAGE_LEFS='$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(VIEW_DIR)/fcor_shard.lef' \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit flow/scripts/top_layout_image.tcl > $(TOP_REPORTS)/image.log 2>&1

# a DEF beside each stage's database
define stage_defs
	for stage in $(PLACE_STAGES); do \
	    if [ -f $(call orfs_results,$(1))/$$stage.odb ]; then \
	        STAGE_ODB=$(call orfs_results,$(1))/$$stage.odb STAGE_DEF=$(call orfs_results,$(1))/$$stage.def \
	            $(PNR_SHELL) -exit flow/scripts/odb_to_def.tcl > $(call orfs_results,$(1))/$$stage.def.log 2>&1 || exit 1; \
	    fi; \
	done
endef

# Verilog netlist of each level's last layout database
LAYOUT_STAGES := 6_final 5_route 4_cts 3_6_place_repair_timing 3_place
layout_results = $(BUILD)/$(1)/results/asap7/$(1)/base
last_layout = $(if $(filter 2,$(LANES)),$(firstword $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(call layout_results,$(1))/$(stage).odb))))

define layout_netlist
	@test -n "$(call last_layout,$(1))" || { echo "$(1) has no layout database"; exit 1; }
	STAGE_ODB=$(call last_layout,$(1)) STAGE_VERILOG=$(basename $(call last_layout,$(1))).v \
	    $(PNR_SHELL) -exit flow/scripts/odb_to_verilog.tcl > $(basename $(call last_layout,$(1))).v.log 2>&1
endef

.PHONY: layout-netlist-shard layout-netlist-top equiv-shard equiv-top test-equiv

layout-netlist-shard:
	$(call layout_netlist,fcor_shard)

layout-netlist-top:
	$(call layout_netlist,fcor)

# equivalence of each level's last netlist with its RTL
# The last netlist is that of the latest layout stage, or the synthesized one before layout.
last_netlist = $(if $(call last_layout,$(1)),$(basename $(call last_layout,$(1))).v,$(2))
EQUIV_VARIANT := $(subst synth,equiv,$(SYNTH_VARIANT))
SHARD_EQUIV_NETLIST ?= $(call last_netlist,fcor_shard,$(SHARD_SYNTH)/fcor_shard.v)
TOP_EQUIV_NETLIST ?= $(call last_netlist,fcor,$(TOP_SYNTH)/fcor.v)

equiv-shard: lib $(if $(call last_layout,fcor_shard),layout-netlist-shard)
	$(call equivalence,fcor_shard,$(COMMON_RTL) $(MACRO_RTL) $(SHARD_RTL),$(SHARD_EQUIV_NETLIST),$(SHARD_SYNTH)/stages,$(BUILD)/fcor_shard/$(EQUIV_VARIANT),LANES=$(LANES),,core_clk)

equiv-top: lib $(if $(call last_layout,fcor),layout-netlist-top)
	$(call equivalence,fcor,$(COMMON_RTL) $(MACRO_RTL) $(SHARD_RTL) $(TOP_RTL),$(TOP_EQUIV_NETLIST),$(TOP_SYNTH)/stages,$(BUILD)/fcor/$(EQUIV_VARIANT),LANES=$(LANES),fcor_shard,core_clk reg_clk)

# The check must refuse a top netlist with one gate changed. The top is synthesized apart
# first, and its own netlist has to pass, so that the refusal is down to that gate.
EQUIV_TEST := $(BUILD)/fcor/equiv_test
test-equiv: lib
	$(call synthesize,fcor,$(COMMON_RTL) $(MACRO_RTL) $(SHARD_RTL) $(TOP_RTL),flow/sdc/fcor_func.sdc,$(EQUIV_TEST)/synth,LANES=$(LANES),fcor_shard)
	sed -E '0,/^(\s*)AND2x2_ASAP7_75t_(\w+) /s//\1OR2x2_ASAP7_75t_\2 /' $(EQUIV_TEST)/synth/fcor.v > $(EQUIV_TEST)/fcor_bad_gate.v
	! cmp -s $(EQUIV_TEST)/synth/fcor.v $(EQUIV_TEST)/fcor_bad_gate.v
	$(call equivalence,fcor,$(COMMON_RTL) $(MACRO_RTL) $(SHARD_RTL) $(TOP_RTL),$(EQUIV_TEST)/synth/fcor.v,$(EQUIV_TEST)/synth/stages,$(EQUIV_TEST)/good,LANES=$(LANES),fcor_shard,core_clk reg_clk)
	$(call equivalence,fcor,$(COMMON_RTL) $(MACRO_RTL) $(SHARD_RTL) $(TOP_RTL),$(EQUIV_TEST)/fcor_bad_gate.v,$(EQUIV_TEST)/synth/stages,$(EQUIV_TEST)/bad,LANES=$(LANES),fcor_shard,core_clk reg_clk,1)

# scan shift simulation of each level's placed netlist, with the chains that its DEF declares
SCAN_SIM := $(BUILD)/scan
SCAN_SIM_MODELS := $(MACRO_RTL) tb/scan/scan_kit_cells.sv
SHARD_SCAN_NETLIST ?= $(basename $(call last_layout,fcor_shard)).v
SHARD_SCAN_DEF ?= $(dir $(call last_layout,fcor_shard))scan_chains.def
TOP_SCAN_NETLIST ?= $(basename $(call last_layout,fcor)).v
TOP_SCAN_DEF ?= $(dir $(call last_layout,fcor))scan_chains.def
scan_prepare = $(PYTHON) scripts/scan_shift_sim.py prepare --lib $(SYNTH_LIBS) --model $(SCAN_SIM_MODELS)

.PHONY: scan-sim-shard scan-sim-top test-scan-sim

scan-sim-shard: $(if $(filter command line,$(origin SHARD_SCAN_NETLIST)),,layout-netlist-shard)
	$(scan_prepare) --top fcor_shard --netlist $(SHARD_SCAN_NETLIST) --def $(SHARD_SCAN_DEF) --work $(SCAN_SIM)/sim_shard
	$(call scan_shift_run,$(SCAN_SIM)/sim_shard)
	$(PYTHON) scripts/scan_shift_sim.py check --work $(SCAN_SIM)/sim_shard

# The shards are the shard's placed netlist.
scan-sim-top: $(if $(filter command line,$(origin TOP_SCAN_NETLIST)),,layout-netlist-top) \
              $(if $(filter command line,$(origin SHARD_SCAN_NETLIST)),,layout-netlist-shard)
	$(scan_prepare) --top fcor --netlist $(TOP_SCAN_NETLIST) --def $(TOP_SCAN_DEF) \
	    --block-netlist $(SHARD_SCAN_NETLIST) --block-def $(SHARD_SCAN_DEF) --work $(SCAN_SIM)/sim_top
	$(call scan_shift_run,$(SCAN_SIM)/sim_top)
	$(PYTHON) scripts/scan_shift_sim.py check --work $(SCAN_SIM)/sim_top

# The check must refuse a shard in which two flops of chain 3 trade scan inputs, which cuts
# the links between them out of the chain into a loop.
test-scan-sim: $(if $(filter command line,$(origin SHARD_SCAN_NETLIST)),,layout-netlist-shard)
	mkdir -p $(SCAN_SIM)/sim_swapped
	$(PYTHON) scripts/scan_shift_sim.py swap-links --netlist $(SHARD_SCAN_NETLIST) --def $(SHARD_SCAN_DEF) \
	    --chain 3 --positions 100 1500 --out $(SCAN_SIM)/sim_swapped/fcor_shard_swapped.v
	$(scan_prepare) --top fcor_shard --netlist $(SCAN_SIM)/sim_swapped/fcor_shard_swapped.v --def $(SHARD_SCAN_DEF) \
	    --work $(SCAN_SIM)/sim_swapped
	$(call scan_shift_run,$(SCAN_SIM)/sim_swapped)
	$(PYTHON) scripts/scan_shift_sim.py check --work $(SCAN_SIM)/sim_swapped; test $$? -eq 1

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
	$(PYTHON) scripts/check_floorplan.py --def $(SHARD_PLACED) --scan-def $(dir $(SHARD_PLACED))scan_chains.def \
	    --config flow/fcor_shard/config.mk --lef $(KIT_DIR)/lef/*.lef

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
include murphi/model.mk

bench:
	signoff run signoff/fcor.toml --only lock,design,bench

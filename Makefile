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

.PHONY: lib synth-shard synth-top place-shard cts-shard grt-shard route-shard final-shard place-top cts-top grt-top route-top final-top early check check-withdrawn test-withdrawn check-floorplan test-floorplan test-cell-mix model bench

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
# Each level's final layout is its ECO stage's (make eco-shard, eco-top).
final_variant_fcor_shard := eco
final_variant_fcor := eco
final_results = $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/$(final_variant_$(1))
PLACE_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_place_repair_timing

# Views of the shard for the top: the LEF abstract, and a Liberty view of each corner (slow,
# fast and the typical one that sign-off's power check reads), each written in a session of
# its own. They come from the routed shard and its extracted parasitics once it is routed,
# and before that from its placement, as trial views without a clock tree.
VIEW_DIR := $(BUILD)/fcor_shard_views
SHARD_ROUTED := $(wildcard $(call final_results,fcor_shard)/6_final.spef)
SHARD_VIEW_ODB := $(if $(SHARD_ROUTED),$(call final_results,fcor_shard)/6_final.odb,$(call orfs_results,fcor_shard)/3_6_place_repair_timing.odb)
SHARD_VIEW_SPEF := $(if $(SHARD_ROUTED),$(call final_results,fcor_shard)/6_final.spef)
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
	VIEW_KIND=lib VIEW_CORNER=$* VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(SHARD_VIEW_ODB) VIEW_SPEF='$(SHARD_VIEW_SPEF)' \
	    VIEW_SDC=flow/sdc/fcor_shard_func.sdc VIEW_LIBS='$(call view_libs,$(VIEW_CORNER_$*))' FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_SHELL) -exit flow/scripts/shard_views.tcl > $(VIEW_DIR)/fcor_shard_$*.log 2>&1

# The outline of both levels is fixed at RTL freeze (flow/fcor_shard/outline.mk,
# flow/fcor/outline.mk). make outline derives it again from the present synthesis into
# $(BUILD)/outline, for comparison only.
.PHONY: outline
outline: $(BUILD)/fcor_shard/synth/fcor_shard.cells.txt $(BUILD)/fcor/synth/fcor.cells.txt
	mkdir -p $(BUILD)/outline
	$(PYTHON) flow/scripts/outline.py --shard $(BUILD)/fcor_shard/synth/fcor_shard.cells.txt \
	    --top $(BUILD)/fcor/synth/fcor.cells.txt --kit $(KIT_DIR) --out $(BUILD)/outline/fcor_shard.mk --top-out $(BUILD)/outline/fcor.mk

place-shard: lib
	$(call ORFS_COPY,fcor_shard) synth
	$(call ORFS,fcor_shard) place
	$(call ORFS,fcor_shard) place_repair_timing
	$(call stage_defs,fcor_shard)

# clock tree, routing and the final stages of the shard
# The clock tree starts from the repaired placement (3_6), which the flow's own stage order
# would skip.
SHARD_RESULTS = $(call orfs_results,fcor_shard)
# The copy is made only when the repaired placement differs, so that an unchanged one does
# not send the tree and routing round again.
place_for_cts = cmp -s $(1)/3_6_place_repair_timing.odb $(1)/3_place.odb || cp $(1)/3_6_place_repair_timing.odb $(1)/3_place.odb
cts-shard:
	$(call place_for_cts,$(SHARD_RESULTS))
	$(call ORFS,fcor_shard) cts
grt-shard: cts-shard
	$(call ORFS,fcor_shard) grt
route-shard: grt-shard
	$(call ORFS,fcor_shard) route
final-shard: route-shard
	$(call ORFS,fcor_shard) finish

# ECO on each routed level: the last setup and hold misses at the port registers (and the
# port buffers), routed again and finished as the flow variant eco.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 4.5
ECO_TARGET ?= 3
ECO_ROUNDS ?= 4
# Bound on a skewed register's late clock arrival after its port registers' mean (ps); none
# by default.
ECO_SKEW_BAND ?=

# $(call eco_stage,LEVEL,PORT_BUFFERS,EXTRA_LEFS,SLOW_LIB,TYPICAL_LIB,FAST_LIB,SKEW_REGISTERS,PORT_MEAN)
# PORT_MEAN = 1 times the functional mode against the port registers' mean as well.
define eco_stage
	mkdir -p $(call final_results,$(1)) $(CURDIR)/$(BUILD)/$(1)/logs/asap7/$(1)/eco $(CURDIR)/$(BUILD)/$(1)/reports/asap7/$(1)/eco
	ECO_SOURCE=$(call orfs_results,$(1)) ECO_RESULTS=$(call final_results,$(1)) \
	    ECO_REPORTS=$(CURDIR)/$(BUILD)/$(1)/reports/asap7/$(1)/eco ECO_PORT_BUFFERS=$(2) ECO_SKEW_REGISTERS='$(7)' ECO_SKEW_BAND=$(ECO_SKEW_BAND) ECO_PORT_MEAN=$(or $(8),0) \
	    ECO_SLOW_LIBS='$(call view_libs,SS) $(4)' ECO_TYPICAL_LIBS='$(call view_libs,TT) $(5)' \
	    ECO_FAST_LIBS='$(call view_libs,FF) $(6)' \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	    ECO_ROUTE_DRC=$(CURDIR)/$(BUILD)/$(1)/reports/asap7/$(1)/base/5_route_drc.rpt \
	    ECO_TARGET=$(ECO_TARGET) ECO_ROUNDS=$(ECO_ROUNDS) ECO_SHELL=$(PNR_SHELL) ECO_THREADS=$(PNR_THREADS) \
	    ECO_EXTRACT_SHELL='openroad -no_splash' ECO_LEFS='$(SYNTH_LEFS) $(3)' \
	    FCOR_FLOW_SDC=$(CURDIR)/flow/sdc/$(1)_func.sdc PLATFORM_DIR=$(ASAP7) RCX_RULES=$(ASAP7)/rcx_patterns.rules \
	    FILL_CELLS='FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx*_ASAP7_75t_*' \
	    $(PNR_SHELL) -threads $(PNR_THREADS) -exit flow/scripts/eco.tcl > $(CURDIR)/$(BUILD)/$(1)/logs/asap7/$(1)/eco/5_4_eco.log 2>&1
	cp $(call orfs_results,$(1))/6_1_fill.sdc $(call orfs_results,$(1))/6_final.sdc $(call final_results,$(1))/
	$(call ORFS,$(1)) FLOW_VARIANT=eco do-6_report do-gds
endef

.PHONY: eco-shard eco-top
eco-shard: final-shard
	$(call eco_stage,fcor_shard,1)

# The top places the shards from their trial views (make shard-views).
place-top: lib $(SHARD_VIEWS)
	$(call ORFS_COPY,fcor) synth
	$(call ORFS,fcor) place
	$(call ORFS,fcor) place_repair_timing
	$(call stage_defs,fcor)
	$(MAKE) top-reports

# clock tree, routing and the final stages of the top
TOP_LAYOUT_RESULTS = $(call orfs_results,fcor)
cts-top:
	$(call place_for_cts,$(TOP_LAYOUT_RESULTS))
	$(call ORFS,fcor) cts
grt-top: cts-top
	$(call ORFS,fcor) grt
route-top: grt-top
	$(call ORFS,fcor) route
final-top: route-top
	$(call ORFS,fcor) finish
# At the top, the alert output registers that alert_ready's fan-out still leaves late may take
# their clock a little later.
TOP_ECO_PORT_MEAN ?= 0
eco-top: final-top
	$(call eco_stage,fcor,1,$(VIEW_DIR)/fcor_shard.lef,$(VIEW_DIR)/fcor_shard_slow.lib,$(VIEW_DIR)/fcor_shard_typical.lib,$(VIEW_DIR)/fcor_shard_fast.lib,u_alert_out.*,$(TOP_ECO_PORT_MEAN))

# The routed gate: negative setup or hold in any mode at any corner of the final layout, in the
# ECO stage's last view of it, or a router marker fails, unless signoff/pending lists it.
.PHONY: routed-gate test-routed-gate
eco_summary = $(BUILD)/$(1)/reports/asap7/$(1)/eco/5_4_eco_final.txt
routed-gate:
	$(PYTHON) scripts/routed_gate.py --level fcor_shard --summary $(call eco_summary,fcor_shard) --config signoff/fcor_shard.toml
	$(PYTHON) scripts/routed_gate.py --level fcor --summary $(call eco_summary,fcor) --config signoff/fcor.toml

# The gate must pass a clean summary and refuse a negative hold, a router marker and a summary
# without the shift mode at the slow corner.
test-routed-gate:
	mkdir -p $(OWN_TESTS)
	$(PYTHON) scripts/routed_gate.py --level fcor_shard --summary tests/cases/routed_clean.txt \
	    --config signoff/fcor_shard.toml --pending /dev/null > $(OWN_TESTS)/routed_clean.log
	$(PYTHON) scripts/routed_gate.py --level fcor_shard --summary tests/cases/routed_negative_hold.txt \
	    --config signoff/fcor_shard.toml --pending /dev/null > $(OWN_TESTS)/routed_negative_hold.log; test $$? -eq 1
	grep "^FAIL: fcor_shard: hold func slow (sdc) -0.80 ps is negative" $(OWN_TESTS)/routed_negative_hold.log
	$(PYTHON) scripts/routed_gate.py --level fcor --summary tests/cases/routed_marker.txt \
	    --config signoff/fcor.toml --pending /dev/null > $(OWN_TESTS)/routed_marker.log; test $$? -eq 1
	grep "^FAIL: fcor: 1 router markers" $(OWN_TESTS)/routed_marker.log
	$(PYTHON) scripts/routed_gate.py --level fcor --summary tests/cases/routed_no_shift_slow.txt \
	    --config signoff/fcor.toml --pending /dev/null > $(OWN_TESTS)/routed_no_shift_slow.log; test $$? -eq 1
	grep "^FAIL: fcor: no hold slack of mode shift at slow" $(OWN_TESTS)/routed_no_shift_slow.log

# placement reports of the top at SS, and its picture
TOP_RESULTS = $(call orfs_results,fcor)
TOP_REPORT_LIBS = $(call view_libs,SS) $(VIEW_DIR)/fcor_shard_slow.lib
TOP_REPORTS := $(BUILD)/fcor/reports
.PHONY: top-reports top-image
top-reports:
	mkdir -p $(TOP_REPORTS)
	for stage in 3_3_place_gp 3_5_place_dp 3_6_place_repair_timing; do \
	    REPORT_ODB=$(TOP_RESULTS)/$$stage.odb REPORT_FILE=$(TOP_REPORTS)/$$stage.txt REPORT_SDC=flow/sdc/fcor_func.sdc \
	        REPORT_LIBS='$(TOP_REPORT_LIBS)' FLOW_HOME=$(FLOW_HOME) \
	        $(PNR_SHELL) -exit flow/scripts/top_place_report.tcl > $(TOP_REPORTS)/$$stage.log 2>&1 || exit 1; \
	done

top-image:
	IMAGE_DEF=$(TOP_RESULTS)/3_6_place_repair_timing.def IMAGE_FILE=runs/fcor_placed.png IMAGE_CENTER_FILE=runs/fcor_placed_center.png \
	    IMAGE_LEFS='$(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(VIEW_DIR)/fcor_shard.lef' \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit flow/scripts/top_layout_image.tcl > $(TOP_REPORTS)/image.log 2>&1

# pictures of both routed levels, for runs/
CELL_LEF_FILES = $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
.PHONY: route-images
route-images:
	IMAGE_DEF=$(call final_results,fcor_shard)/6_final.def IMAGE_FILE=runs/fcor_shard_routed.png \
	    IMAGE_LEFS='$(CELL_LEF_FILES) $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef' \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit flow/scripts/layout_image.tcl > $(BUILD)/fcor_shard/image_routed.log 2>&1
	IMAGE_DEF=$(call final_results,fcor)/6_final.def IMAGE_FILE=runs/fcor_routed.png IMAGE_CENTER_FILE=runs/fcor_routed_center.png \
	    IMAGE_LEFS='$(CELL_LEF_FILES) $(VIEW_DIR)/fcor_shard.lef' \
	    FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit flow/scripts/top_layout_image.tcl > $(BUILD)/fcor/image_routed.log 2>&1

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
LAYOUT_STAGES := 5_route 4_cts 3_6_place_repair_timing 3_place
layout_results = $(BUILD)/$(1)/results/asap7/$(1)/base
last_layout = $(if $(filter 2,$(LANES)),$(firstword $(wildcard $(call final_results,$(1))/6_final.odb) \
    $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(call layout_results,$(1))/$(stage).odb))))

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
SHARD_SCAN_DEF ?= $(call layout_results,fcor_shard)/scan_chains.def
TOP_SCAN_NETLIST ?= $(basename $(call last_layout,fcor)).v
TOP_SCAN_DEF ?= $(call layout_results,fcor)/scan_chains.def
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

# four-state reset check of both levels, RTL and synthesized netlists (tb/reset_x)
# A netlist cycle of the top costs about 8 ms, so only the top's RTL run goes on past the first
# epoch expiry (cycle 5 + 65,536).
XCHECK_DIR := $(BUILD)/reset_x
XCHECK_CELLS := $(XCHECK_DIR)/cells.v
XCHECK_MODELS := $(XCHECK_CELLS) tb/scan/scan_kit_cells.sv $(MACRO_RTL)
XCHECK_SHARD_NETLIST ?= $(SHARD_SYNTH)/fcor_shard.v
XCHECK_TOP_NETLIST ?= $(TOP_SYNTH)/fcor.v
XCHECK_TOP_RTL_CYCLES ?= 66000
XCHECK_CASES := $(XCHECK_DIR)/cases

.PHONY: xcheck test-xcheck

# cell models from the Liberty functions; the clock gates have none there (tb/scan)
$(XCHECK_CELLS):
	mkdir -p $(dir $@)
	yosys -q -p '$(foreach lib,$(SYNTH_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

$(SHARD_SYNTH)/fcor_shard.v:
	$(MAKE) synth-shard

$(TOP_SYNTH)/fcor.v:
	$(MAKE) synth-top

# $(call reset_x_case,RUN,BENCH,FILES,PARAMETERS) runs one bench in $(XCHECK_DIR)/RUN and shows its
# result lines; reset_x_pass also requires the simulator's exit 0 and the bench's pass line.
reset_x_case = rm -rf $(XCHECK_DIR)/$(1) && mkdir -p $(XCHECK_DIR)/$(1) \
    && realpath -e $(XCHECK_MODELS) $(3) tb/reset_x/$(2).sv > $(XCHECK_DIR)/$(1)/files.f \
    && $(call reset_x_sim,$(XCHECK_DIR)/$(1),$(2),$(4)) \
    && { grep -h 'reset_x: \|^RESET_X' $(XCHECK_DIR)/$(1)/sim.log || tail -n 10 $(XCHECK_DIR)/$(1)/sim.log; \
         echo "reset_x: $(1): simulator exit $$(cat $(XCHECK_DIR)/$(1)/sim.exit)"; }
reset_x_pass = $(reset_x_case) && test "$$(cat $(XCHECK_DIR)/$(1)/sim.exit)" = 0 \
    && grep -q '^RESET_X PASS' $(XCHECK_DIR)/$(1)/sim.log
reset_x_fail = $(reset_x_case) && test "$$(cat $(XCHECK_DIR)/$(1)/sim.exit)" = 1 \
    && grep -q '^RESET_X FAIL' $(XCHECK_DIR)/$(1)/sim.log

# Every run goes ahead, and the target fails if one of them failed.
xcheck: $(XCHECK_CELLS) $(XCHECK_SHARD_NETLIST) $(XCHECK_TOP_NETLIST)
	status=0; \
	$(call reset_x_pass,shard_rtl,reset_x_shard_tb,$(COMMON_RTL) $(SHARD_RTL)) || status=1; \
	$(call reset_x_pass,shard_netlist,reset_x_shard_tb,$(XCHECK_SHARD_NETLIST)) || status=1; \
	$(call reset_x_pass,top_rtl,reset_x_top_tb,$(COMMON_RTL) $(SHARD_RTL) $(TOP_RTL),CYCLES=$(XCHECK_TOP_RTL_CYCLES)) || status=1; \
	$(call reset_x_pass,top_netlist,reset_x_top_tb,$(XCHECK_SHARD_NETLIST) $(XCHECK_TOP_NETLIST)) || status=1; \
	exit $$status

# The check must refuse the top's RTL with reg_ack's register left out of its reset, and the
# shard's netlist with init_done's flip-flop fed from its own output, and name the port. Both
# inputs are run unchanged first, so that the refusal is down to the change.
test-xcheck: $(XCHECK_CELLS) $(XCHECK_SHARD_NETLIST)
	mkdir -p $(XCHECK_CASES)
	sed '0,/reg_ack_q <= 1.b0;/{//d}' rtl/top/fcor_reg_front.sv > $(XCHECK_CASES)/fcor_reg_front.sv
	test $$(diff rtl/top/fcor_reg_front.sv $(XCHECK_CASES)/fcor_reg_front.sv | grep -c '^[<>]') -eq 1
	$(call reset_x_pass,test_top_rtl,reset_x_top_tb,$(COMMON_RTL) $(SHARD_RTL) $(TOP_RTL))
	$(call reset_x_fail,test_top_rtl_unreset_ack,reset_x_top_tb,$(COMMON_RTL) $(SHARD_RTL) \
	    $(filter-out rtl/top/fcor_reg_front.sv,$(TOP_RTL)) $(XCHECK_CASES)/fcor_reg_front.sv)
	grep -q 'reset_x: fcor: reg_ack is x in reg_clk cycle [0-9]* after reset' $(XCHECK_DIR)/test_top_rtl_unreset_ack/sim.log
	$(PYTHON) scripts/unreset_register.py --netlist $(XCHECK_SHARD_NETLIST) --register u_sketch.init_done \
	    --out $(XCHECK_CASES)/fcor_shard_unreset_init_done.v
	$(call reset_x_pass,test_shard_netlist,reset_x_shard_tb,$(XCHECK_SHARD_NETLIST))
	$(call reset_x_fail,test_shard_netlist_unreset_init_done,reset_x_shard_tb,$(XCHECK_CASES)/fcor_shard_unreset_init_done.v)
	grep -q 'reset_x: fcor_shard: init_done is x in cycle 1 after reset' $(XCHECK_DIR)/test_shard_netlist_unreset_init_done/sim.log

# top-level bench on the final netlists of both levels
# The top's final netlist, with the shard's final netlist in its six copies, runs the bench's
# workload, flood and latency runs in four states from an unknown start, at zero delay (no SDF
# and no specify timing). The cells are the reset check's Liberty models. The bench's own
# compares let an unknown value pass, so tb/routed binds a check of the top's ports in. Every
# run goes ahead, and the target fails if a run fails, prints no FIGURE line or misses its
# target. Both netlists are make variables:
#   make routed-bench ROUTED_TOP_NETLIST=TOP.v ROUTED_SHARD_NETLIST=SHARD.v
ROUTED_BENCH := $(BUILD)/routed_bench
ROUTED_TOP_NETLIST ?= $(TOP_FINAL).v
ROUTED_SHARD_NETLIST ?= $(SHARD_FINAL).v
ROUTED_BENCH_RUNS := workload flood latency
ROUTED_BENCH_MODELS := $(XCHECK_CELLS) tb/scan/scan_kit_cells.sv $(MACRO_RTL) rtl/common/fcor_pkg.sv
ROUTED_BENCH_FILES := tb/fcor_tb_pkg.sv tb/fcor_tb.sv tb/routed/fcor_port_x_check.sv
ROUTED_BENCH_TEST := $(ROUTED_BENCH)/test

# $(call routed_bench_run,DIR,TOP_NETLIST,RUN) runs one run in DIR and shows its result lines.
routed_bench_run = rm -rf $(1) && mkdir -p $(1) \
    && realpath -e $(ROUTED_BENCH_MODELS) $(ROUTED_SHARD_NETLIST) $(2) $(ROUTED_BENCH_FILES) > $(1)/files.f \
    && $(call netlist_bench_sim,$(1),fcor_tb,+test=$(3) +cases=$(CURDIR)/tests/cases) \
    && { grep -h '^FIGURE\|^BENCH PASS\|^BENCH FAIL\|^port_x' $(1)/sim.log | head -n 8; \
         echo "routed bench: $(3): exit $$(cat $(1)/sim.exit), $$(cat $(1)/sim.seconds) s"; }

# $(call routed_bench_figures,CASE_DIR,TOP_NETLIST,RUNS) judges the runs in CASE_DIR/RUN.
routed_bench_figures = $(PYTHON) scripts/bench_figures.py $(foreach run,$(3),--run $(run) $(1)/$(run)) \
    --netlist top $(2) --netlist shard $(ROUTED_SHARD_NETLIST) --report $(1)/figures.txt

.PHONY: routed-bench test-routed-bench

routed-bench: $(XCHECK_CELLS)
	status=0; \
	for run in $(ROUTED_BENCH_RUNS); do \
	    $(call routed_bench_run,$(ROUTED_BENCH)/final/$$run,$(ROUTED_TOP_NETLIST),$$run) || status=1; \
	done; \
	$(call routed_bench_figures,$(ROUTED_BENCH)/final,$(ROUTED_TOP_NETLIST),$(ROUTED_BENCH_RUNS)) || status=1; \
	exit $$status

# The check must refuse the latency run on the top with the buffer at alert_data[17] made an
# inverter, and with that port left undriven (an unknown value that the port check names),
# and the figures of the unchanged run with the worst latency at 25 or its FIGURE line gone.
# The unchanged netlists must pass first, so that each refusal is down to its change.
test-routed-bench: $(XCHECK_CELLS)
	mkdir -p $(ROUTED_BENCH_TEST)
	$(call routed_bench_run,$(ROUTED_BENCH_TEST)/good/latency,$(ROUTED_TOP_NETLIST),latency)
	$(call routed_bench_figures,$(ROUTED_BENCH_TEST)/good,$(ROUTED_TOP_NETLIST),latency)
	for change in invert cut; do \
	    $(PYTHON) scripts/change_port_gate.py --netlist $(ROUTED_TOP_NETLIST) --port 'alert_data[17]' --change $$change \
	        --out $(ROUTED_BENCH_TEST)/fcor_$$change.v || exit 1; \
	    $(call routed_bench_run,$(ROUTED_BENCH_TEST)/$$change/latency,$(ROUTED_BENCH_TEST)/fcor_$$change.v,latency) || exit 1; \
	    $(call routed_bench_figures,$(ROUTED_BENCH_TEST)/$$change,$(ROUTED_BENCH_TEST)/fcor_$$change.v,latency) \
	        > /dev/null; test $$? -eq 1 || exit 1; \
	done
	grep -E '^latency +bench verdict +no BENCH PASS' $(ROUTED_BENCH_TEST)/invert/figures.txt
	grep -E '^latency +unknown port samples +[1-9][0-9]* +0 +FAIL' $(ROUTED_BENCH_TEST)/cut/figures.txt
	grep -m 1 'port_x: alert_data is unknown' $(ROUTED_BENCH_TEST)/cut/latency/sim.log
	rm -rf $(ROUTED_BENCH_TEST)/late $(ROUTED_BENCH_TEST)/silent
	mkdir -p $(ROUTED_BENCH_TEST)/late $(ROUTED_BENCH_TEST)/silent
	cp -r $(ROUTED_BENCH_TEST)/good/latency $(ROUTED_BENCH_TEST)/late/
	cp -r $(ROUTED_BENCH_TEST)/good/latency $(ROUTED_BENCH_TEST)/silent/
	sed -i 's/^FIGURE alert_latency_cycles .*/FIGURE alert_latency_cycles 25/' $(ROUTED_BENCH_TEST)/late/latency/sim.log
	sed -i '/^FIGURE alert_latency_cycles /d' $(ROUTED_BENCH_TEST)/silent/latency/sim.log
	$(call routed_bench_figures,$(ROUTED_BENCH_TEST)/late,$(ROUTED_TOP_NETLIST),latency) > /dev/null; test $$? -eq 1
	grep -E '^latency +alert_latency_cycles +25 +<= 24 +FAIL' $(ROUTED_BENCH_TEST)/late/figures.txt
	$(call routed_bench_figures,$(ROUTED_BENCH_TEST)/silent,$(ROUTED_TOP_NETLIST),latency) > /dev/null; test $$? -eq 1
	grep -E '^latency +alert_latency_cycles +no FIGURE line' $(ROUTED_BENCH_TEST)/silent/figures.txt

# constraints before routing
early:
	signoff run signoff/fcor_shard.toml --early $(BUILD)/fcor_shard/synth/fcor_shard.v
	signoff run signoff/fcor.toml --early $(BUILD)/fcor/synth/fcor.v

# withdrawn macro
check-withdrawn: lib
	$(PYTHON) scripts/check_withdrawn.py $(KIT_DIR) $(wildcard $(BUILD)/fcor_shard/synth/*.v $(BUILD)/fcor/synth/*.v) \
	    $(wildcard $(BUILD)/fcor_shard/results/asap7/fcor_shard/*/*.def $(BUILD)/fcor/results/asap7/fcor/*/*.def)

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

# own layout checks on each level's latest DEF, routed where there is one
last_def = $(firstword $(wildcard $(call final_results,$(1))/6_final.def) $(call orfs_results,$(1))/3_6_place_repair_timing.def)
SHARD_DEF ?= $(call last_def,fcor_shard)
TOP_DEF ?= $(call last_def,fcor)
CELL_LEFS := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SHARD_LEFS := $(CELL_LEFS) $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
TOP_LEFS := $(CELL_LEFS) $(VIEW_DIR)/fcor_shard.lef
CASE_LEFS := $(CELL_LEFS) tests/cases/stand_in_views.lef
OWN_TESTS := $(BUILD)/own-tests

.PHONY: check-utilization test-utilization check-channels test-channels check-cell-mix-layout test-cell-mix-def \
        check-top-floorplan test-top-floorplan

# utilization of each level's own placeable area
check-utilization:
	$(PYTHON) scripts/check_utilization.py --level shard --def $(SHARD_DEF) --lef $(SHARD_LEFS)
	$(PYTHON) scripts/check_utilization.py --level top --def $(TOP_DEF) --lef $(TOP_LEFS)

# The check must refuse a shard crowded beside its macro and a crowded center region.
test-utilization:
	mkdir -p $(OWN_TESTS)
	$(PYTHON) scripts/check_utilization.py --level shard --def tests/cases/shard_crowded.def --lef $(CASE_LEFS) \
	    > $(OWN_TESTS)/utilization_shard.log; test $$? -eq 1
	grep "^FAIL: utilization 79.6%" $(OWN_TESTS)/utilization_shard.log
	$(PYTHON) scripts/check_utilization.py --level top --def tests/cases/top_crowded_center.def --lef $(CASE_LEFS) \
	    > $(OWN_TESTS)/utilization_top.log; test $$? -eq 1
	grep "^FAIL: utilization 83.0%" $(OWN_TESTS)/utilization_top.log

# channel widths of the top
check-channels:
	$(PYTHON) scripts/check_channels.py --def $(TOP_DEF) --lef $(TOP_LEFS)

# The check must refuse a top whose south channel is 15 um wide.
test-channels:
	mkdir -p $(OWN_TESTS)
	$(PYTHON) scripts/check_channels.py --def tests/cases/top_wide_channel.def --lef $(CASE_LEFS) \
	    > $(OWN_TESTS)/channels.log; test $$? -eq 1
	grep "^FAIL: south channel is 15.000 um wide" $(OWN_TESTS)/channels.log

# SLVT share of each level's placed or routed cells
check-cell-mix-layout:
	$(PYTHON) scripts/cell_mix.py $(SHARD_DEF)
	$(PYTHON) scripts/cell_mix.py $(TOP_DEF)

# The cell mix must refuse a DEF above the SLVT share, with its taps, fillers and decaps left out.
test-cell-mix-def:
	mkdir -p $(OWN_TESTS)
	$(PYTHON) scripts/cell_mix.py tests/cases/slvt_heavy.def > $(OWN_TESTS)/cell_mix_def.log; test $$? -eq 1
	grep "^FAIL: SLVT is 50.0%" $(OWN_TESTS)/cell_mix_def.log

# floorplan targets of the top
check-top-floorplan:
	$(PYTHON) scripts/check_top_floorplan.py --def $(TOP_DEF) --config flow/fcor/config.mk --lef $(TOP_LEFS) \
	    --shard-def $(SHARD_DEF)

# The check must refuse a top with u_shard4 in R0.
test-top-floorplan:
	mkdir -p $(OWN_TESTS)
	$(PYTHON) scripts/check_top_floorplan.py --def tests/cases/top_unmirrored_shard.def --config tests/cases/top_cases.mk \
	    --lef $(CASE_LEFS) > $(OWN_TESTS)/top_floorplan.log; test $$? -eq 1
	grep "^FAIL  shard orientations" $(OWN_TESTS)/top_floorplan.log

# timing across the hierarchy, at the ports and in the SRAM read cycle
# Each reads the routed layouts (6_final.odb and .v of the flow's final stage) and fails on a
# miss. Flat timing and port skew take the parasitics of the hand-off views, extracted as in
# the ECO stage with sign-off's cut resistances (tools/README.rst), since the flow's own final
# SPEF read one top path 8.9 ps under sign-off (top_eco_8). The reports go to $(TIMING_DIR);
# the rebank record is kept in runs/.
TIMING_DIR := $(BUILD)/timing
TIMING_THREADS ?= 4
SHARD_FINAL = $(call final_results,fcor_shard)/6_final
TOP_FINAL = $(call final_results,fcor)/6_final
REBANK_RECORD ?= runs/rebank_record.txt

.PHONY: flat-timing port-skew rebank-record test-flat-timing test-port-skew test-rebank-record

# $(call flat_timing,CORNER,LIBERTY_CORNER,SHARD_SPEF,REPORT)
flat_timing = FLAT_CORNER=$(1) FLAT_LIBS='$(call view_libs,$(2))' \
    FLAT_SHARD_NETLIST=$(SHARD_FINAL).v FLAT_TOP_NETLIST=$(TOP_FINAL).v \
    FLAT_SHARD_SPEF=$(3) FLAT_TOP_SPEF=$(VIEWS)/fcor/fcor_$(1).spef FLAT_SDC=flow/sdc/fcor_func.sdc FLAT_REPORT=$(4) \
    $(PNR_SHELL) -threads $(TIMING_THREADS) -exit flow/scripts/flat_timing.tcl > $(4).log 2>&1

# Setup at the slow corner and hold at the fast one, each in a session of its own.
flat-timing:
	mkdir -p $(TIMING_DIR)
	status=0; \
	$(call flat_timing,slow,SS,$(VIEWS)/fcor_shard/fcor_shard_slow.spef,$(TIMING_DIR)/flat_slow.txt) || status=1; \
	$(call flat_timing,fast,FF,$(VIEWS)/fcor_shard/fcor_shard_fast.spef,$(TIMING_DIR)/flat_fast.txt) || status=1; \
	tail -q -n 1 $(TIMING_DIR)/flat_slow.txt.log $(TIMING_DIR)/flat_fast.txt.log; exit $$status

# The check must refuse a top whose shard copies have no parasitics, and the routed top with
# its port budgets counted from the clock's edge at the source instead of its port registers.
test-flat-timing:
	mkdir -p $(TIMING_DIR)
	! $(call flat_timing,slow,SS,tests/cases/shard_without_nets.spef,$(TIMING_DIR)/flat_without_shard_nets.txt)
	grep 'loaded drivers without parasitics' $(TIMING_DIR)/flat_without_shard_nets.txt.log
	! FLAT_PORT_REFERENCE=source $(call flat_timing,fast,FF,$(VIEWS)/fcor_shard/fcor_shard_fast.spef,$(TIMING_DIR)/flat_from_clock_source.txt)
	grep -E '^  top inputs +[0-9]+ +[1-9][0-9]* ' $(TIMING_DIR)/flat_from_clock_source.txt

# $(call port_skew,LEVEL,CORNER,EXTRA_LIBERTY)
FINAL_fcor_shard = $(SHARD_FINAL)
FINAL_fcor = $(TOP_FINAL)
port_skew = PORT_SKEW_CORNER=$(2) PORT_SKEW_LIBS='$(call view_libs,$(VIEW_CORNER_$(2))) $(3)' \
    PORT_SKEW_ODB=$(FINAL_$(1)).odb PORT_SKEW_SPEF=$(VIEWS)/$(1)/$(1)_$(2).spef \
    PORT_SKEW_SDC=flow/sdc/$(1)_func.sdc PORT_SKEW_REPORT=$(TIMING_DIR)/port_skew_$(1)_$(2).txt FLOW_HOME=$(FLOW_HOME) \
    $(PNR_SHELL) -threads $(TIMING_THREADS) -exit flow/scripts/port_skew.tcl > $(TIMING_DIR)/port_skew_$(1)_$(2).log 2>&1

# The top links its shard copies through their views of the same corner.
port-skew:
	mkdir -p $(TIMING_DIR)
	status=0; \
	$(call port_skew,fcor_shard,slow) || status=1; \
	$(call port_skew,fcor_shard,fast) || status=1; \
	$(call port_skew,fcor_shard,typical) || status=1; \
	$(call port_skew,fcor,slow,$(VIEW_DIR)/fcor_shard_slow.lib) || status=1; \
	$(call port_skew,fcor,fast,$(VIEW_DIR)/fcor_shard_fast.lib) || status=1; \
	$(call port_skew,fcor,typical,$(VIEW_DIR)/fcor_shard_typical.lib) || status=1; \
	tail -q -n 1 $(TIMING_DIR)/port_skew_fcor*.log; exit $$status

# The check must refuse the routed shard with the register behind src_valid moved to the far
# corner of the core. The moved register has no routed wire, so the run uses placement estimates.
test-port-skew:
	mkdir -p $(TIMING_DIR)
	CASE_LIBS='$(call view_libs,SS)' CASE_ODB=$(SHARD_FINAL).odb CASE_SDC=flow/sdc/fcor_shard_func.sdc CASE_PORT=src_valid \
	    CASE_OUT=$(TIMING_DIR)/misplaced_port_register.odb \
	    $(PNR_SHELL) -threads $(TIMING_THREADS) -exit tests/cases/misplaced_port_register.tcl > $(TIMING_DIR)/misplaced_port_register.log 2>&1
	! PORT_SKEW_CORNER=slow PORT_SKEW_LIBS='$(call view_libs,SS)' PORT_SKEW_ODB=$(TIMING_DIR)/misplaced_port_register.odb \
	    PORT_SKEW_ESTIMATE=placement PORT_SKEW_SDC=flow/sdc/fcor_shard_func.sdc FLOW_HOME=$(FLOW_HOME) \
	    PORT_SKEW_REPORT=$(TIMING_DIR)/port_skew_misplaced.txt \
	    $(PNR_SHELL) -threads $(TIMING_THREADS) -exit flow/scripts/port_skew.tcl > $(TIMING_DIR)/port_skew_misplaced.log 2>&1
	grep '^  over_the_limit [1-9]' $(TIMING_DIR)/port_skew_misplaced.txt

rebank-record:
	mkdir -p $(TIMING_DIR) $(dir $(REBANK_RECORD))
	REBANK_LIBS='$(call view_libs,SS)' REBANK_ODB=$(SHARD_FINAL).odb REBANK_SPEF=$(SHARD_FINAL).spef \
	    REBANK_SDC=flow/sdc/fcor_shard_func.sdc REBANK_RECORD=$(REBANK_RECORD) FLOW_HOME=$(FLOW_HOME) \
	    REBANK_COMMIT=$(shell git rev-parse --short HEAD 2>/dev/null) \
	    $(PNR_SHELL) -threads $(TIMING_THREADS) -exit flow/scripts/rebank_record.tcl > $(TIMING_DIR)/rebank_record.log 2>&1 \
	    || { tail -n 1 $(TIMING_DIR)/rebank_record.log; exit 1; }

# The check must refuse the routed shard with one sketch bank taken out.
test-rebank-record:
	mkdir -p $(TIMING_DIR)
	CASE_ODB=$(SHARD_FINAL).odb CASE_OUT=$(TIMING_DIR)/missing_bank.odb \
	    $(PNR_SHELL) -threads $(TIMING_THREADS) -exit tests/cases/missing_bank.tcl > $(TIMING_DIR)/missing_bank.log 2>&1
	! REBANK_LIBS='$(call view_libs,SS)' REBANK_ODB=$(TIMING_DIR)/missing_bank.odb REBANK_ESTIMATE=placement \
	    REBANK_SDC=flow/sdc/fcor_shard_func.sdc REBANK_RECORD=$(TIMING_DIR)/rebank_missing_bank.txt FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_SHELL) -threads $(TIMING_THREADS) -exit flow/scripts/rebank_record.tcl > $(TIMING_DIR)/rebank_missing_bank.log 2>&1
	grep 'fakeregfile_64x64: 17 found, 18 in the specification' $(TIMING_DIR)/rebank_missing_bank.txt

# hand-off views of both levels
# Each level's views come from its final database: the GDS (the top's with the six shards'
# layouts in it, which the check confirms), the LEF abstract, a Liberty view and a SPEF of
# each corner, the final netlist and the SDC of each mode. The SPEF is extracted from the
# final DEF with the flow's extraction rules, as the ECO stage extracts. ASAP7's rules hold
# a single model, so the three corners' extractions are the same. Each Liberty view is
# written in a session of its own from its corner's SPEF, the top's with the shard's view of
# the same corner.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
VIEW_EXTRACT_SHELL ?= openroad -no_splash
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v $(foreach corner,slow typical fast,_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_BLOCK_LEF_fcor := $(VIEWS)/fcor_shard/fcor_shard.lef
VIEW_BLOCK_LIB_fcor := $(VIEWS)/fcor_shard/fcor_shard_%.lib
VIEW_GDS_CHECK_fcor = $(PYTHON) scripts/check_view_gds.py --gds $@ --top fcor --block fcor_shard --copies 6 \
    --block-gds $(VIEWS)/fcor_shard/fcor_shard.gds

.PHONY: views check-views test-check-views
views: $(call view_files,fcor_shard) $(call view_files,fcor)

# $(call view_rules,LEVEL)
define view_rules
$(VIEWS)/$(1)/$(1).gds: $(call final_results,$(1))/6_final.gds $(if $(VIEW_GDS_CHECK_$(1)),$(VIEWS)/fcor_shard/fcor_shard.gds)
	mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@
	$(if $(VIEW_GDS_CHECK_$(1)),$$(VIEW_GDS_CHECK_$(1)) || { rm -f $$@; exit 1; })

$(VIEWS)/$(1)/$(1).lef: $(call final_results,$(1))/6_final.odb flow/scripts/shard_views.tcl
	mkdir -p $$(@D)
	VIEW_KIND=lef VIEW_DIR=$$(@D) VIEW_ODB=$$< VIEW_LIBS='' \
	    $$(PNR_SHELL) -threads $$(PNR_THREADS) -exit flow/scripts/shard_views.tcl > $$@.log 2>&1

$(VIEWS)/$(1)/$(1).v: $(call final_results,$(1))/6_final.odb flow/scripts/odb_to_verilog.tcl
	mkdir -p $$(@D)
	STAGE_ODB=$$< STAGE_VERILOG=$$@ $$(PNR_SHELL) -threads $$(PNR_THREADS) -exit flow/scripts/odb_to_verilog.tcl > $$@.log 2>&1

$(VIEWS)/$(1)/$(1)_%.spef: $(call final_results,$(1))/6_final.def flow/scripts/eco.tcl $(VIEW_BLOCK_LEF_$(1))
	mkdir -p $$(@D)
	ECO_EXTRACT_DEF=$$< ECO_EXTRACT_SPEF=$$@.part ECO_LEFS='$$(SYNTH_LEFS) $(VIEW_BLOCK_LEF_$(1))' \
	    RCX_RULES=$$(ASAP7)/rcx_patterns.rules \
	    $$(VIEW_EXTRACT_SHELL) -threads $$(PNR_THREADS) -exit flow/scripts/eco.tcl > $$@.log 2>&1
	mv $$@.part $$@

$(VIEWS)/$(1)/$(1)_%.lib: $(call final_results,$(1))/6_final.odb $(VIEWS)/$(1)/$(1)_%.spef flow/scripts/shard_views.tcl \
        flow/sdc/$(1)_func.sdc $(KIT_DIR)/macros.json $(VIEW_BLOCK_LIB_$(1))
	mkdir -p $$(@D)
	VIEW_KIND=lib VIEW_CORNER=$$* VIEW_DIR=$$(@D) VIEW_ODB=$$< VIEW_SPEF=$(VIEWS)/$(1)/$(1)_$$*.spef \
	    VIEW_SDC=flow/sdc/$(1)_func.sdc VIEW_LIBS='$$(call view_libs,$$(VIEW_CORNER_$$*)) $(subst %,$$*,$(VIEW_BLOCK_LIB_$(1)))' \
	    FLOW_HOME=$$(FLOW_HOME) $$(PNR_SHELL) -threads $$(PNR_THREADS) -exit flow/scripts/shard_views.tcl > $$@.log 2>&1

$(VIEWS)/$(1)/$(1)_%.sdc: flow/sdc/$(1)_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call view_rules,fcor_shard))
$(eval $(call view_rules,fcor))

# interface timing through the shard's view against its netlist
# The top is timed at each corner with its shard copies linked through the shard's Liberty
# view and again as the shard's netlist with its SPEF under each copy. The worst slack into
# and out of each copy, and through each of its input pins, must agree within
# VIEW_SLACK_TOLERANCE (ps). The view reads its tables between index points, at a pin slew
# a few ps off the netlist's (at SS under 1 ps each, with 0.15 ps of setup per ps of slew),
# and it lumps the shard's side of a boundary net into the pin's capacitance, which the
# top's driver then sees unshielded by the wire: with the port buffer at the pin (2 fF or
# less behind a BUFx2, 3.2 ps/fF at SS) that is 1 to 2 ps. The tolerance is their sum.
VIEW_SLACK_TOLERANCE ?= 3
VIEW_CHECK := $(VIEWS)/check

# $(call interface_slack,CORNER,SHARD_KIND,SHARD_LIBERTY,TABLE)
interface_slack = INTERFACE_CORNER=$(1) INTERFACE_SHARD=$(2) INTERFACE_LIBS='$(call view_libs,$(VIEW_CORNER_$(1)))' \
    INTERFACE_SHARD_LIB=$(3) INTERFACE_SHARD_NETLIST=$(VIEWS)/fcor_shard/fcor_shard.v \
    INTERFACE_SHARD_SPEF=$(VIEWS)/fcor_shard/fcor_shard_$(1).spef INTERFACE_TOP_NETLIST=$(VIEWS)/fcor/fcor.v \
    INTERFACE_TOP_SPEF=$(VIEWS)/fcor/fcor_$(1).spef INTERFACE_SDC=flow/sdc/fcor_func.sdc INTERFACE_TABLE=$(4) \
    $(PNR_SHELL) -threads $(TIMING_THREADS) -exit flow/scripts/interface_slack.tcl > $(4).log 2>&1
VIEW_CHECK_INPUTS := $(VIEWS)/fcor_shard/fcor_shard.v $(VIEWS)/fcor/fcor.v flow/scripts/interface_slack.tcl \
    flow/scripts/port_registers.tcl flow/sdc/fcor_func.sdc

$(VIEW_CHECK)/interface_%_view.txt: $(VIEWS)/fcor_shard/fcor_shard_%.lib $(VIEWS)/fcor/fcor_%.spef $(VIEW_CHECK_INPUTS)
	mkdir -p $(@D)
	$(call interface_slack,$*,view,$<,$@)

$(VIEW_CHECK)/interface_%_netlist.txt: $(VIEWS)/fcor_shard/fcor_shard_%.spef $(VIEWS)/fcor/fcor_%.spef $(VIEW_CHECK_INPUTS)
	mkdir -p $(@D)
	$(call interface_slack,$*,netlist,,$@)

# parasitics of flat timing and port skew
flat-timing test-flat-timing: $(VIEWS)/fcor_shard/fcor_shard_slow.spef $(VIEWS)/fcor_shard/fcor_shard_fast.spef \
    $(VIEWS)/fcor/fcor_slow.spef $(VIEWS)/fcor/fcor_fast.spef
port-skew: $(foreach level,fcor_shard fcor,$(foreach corner,slow fast typical,$(VIEWS)/$(level)/$(level)_$(corner).spef))

check-views: $(addprefix $(VIEW_CHECK)/interface_,slow_view.txt slow_netlist.txt fast_view.txt fast_netlist.txt)
	$(PYTHON) scripts/compare_interface_slack.py --tolerance $(VIEW_SLACK_TOLERANCE) --report $(VIEW_CHECK)/interface_slack.txt \
	    --pair slow $(VIEW_CHECK)/interface_slow_view.txt $(VIEW_CHECK)/interface_slow_netlist.txt \
	    --pair fast $(VIEW_CHECK)/interface_fast_view.txt $(VIEW_CHECK)/interface_fast_netlist.txt

# The check must refuse the shard's fast view in place of its slow one.
test-check-views: $(VIEWS)/fcor_shard/fcor_shard_fast.lib $(VIEW_CHECK)/interface_slow_netlist.txt
	$(call interface_slack,slow,view,$(VIEWS)/fcor_shard/fcor_shard_fast.lib,$(VIEW_CHECK)/interface_slow_wrong_view.txt)
	! $(PYTHON) scripts/compare_interface_slack.py --tolerance $(VIEW_SLACK_TOLERANCE) \
	    --report $(VIEW_CHECK)/interface_slack_wrong_view.txt \
	    --pair slow $(VIEW_CHECK)/interface_slow_wrong_view.txt $(VIEW_CHECK)/interface_slow_netlist.txt
	grep '^FAIL  slow setup' $(VIEW_CHECK)/interface_slack_wrong_view.txt

check: check-withdrawn test-withdrawn test-cell-mix test-floorplan check-floorplan test-utilization test-channels test-cell-mix-def test-top-floorplan
	signoff run signoff/fcor_shard.toml --only lock,design --out $(BUILD)/signoff-check/fcor_shard
	signoff run signoff/fcor.toml --only lock,design --out $(BUILD)/signoff-check/fcor

# protocol models (outside CI)
include murphi/model.mk

bench:
	signoff run signoff/fcor.toml --only lock,design,bench

# the top's unit bench, against a behavioural shard, at both lane counts
.PHONY: unit-top
unit-top:
	SIMULATOR='$(UNIT_SIM)' tb/unit/top/run.sh 2
	SIMULATOR='$(UNIT_SIM)' tb/unit/top/run.sh 1

# static drop of the top's grid, the flow's own analysis
# Each shard copy draws its own sign-off run's power (SHARD_POWER_W), spread by the analysis
# over the copy's supply pins, and the top's cells a vectorless 0.2 toggle rate, at TT from
# the bump patches. GRID_PDN re-plans the grid first. It fails above the top's share of the
# drop (GRID_LIMIT_PCT). It stands in for sign-off's ir check at the top, which draws each
# copy's current from the middle of its pins (see the README's open items).
GRID_DIR := $(BUILD)/grid_drop
SHARD_POWER_W ?= 0.2039
GRID_LIMIT_PCT ?= 2.25
GRID_ODB ?= $(TOP_FINAL).odb
.PHONY: grid-drop test-grid-drop
grid-drop:
	mkdir -p $(GRID_DIR)
	rm -f $(GRID_DIR)/drop.txt
	GRID_LIBS='$(call view_libs,TT) $(VIEW_DIR)/fcor_shard_typical.lib $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz' \
	    GRID_ODB=$(GRID_ODB) GRID_SDC=flow/sdc/fcor_func.sdc PLATFORM_DIR=$(ASAP7) \
	    GRID_BLOCK_POWER='fcor_shard $(SHARD_POWER_W)' GRID_REPORT=$(GRID_DIR)/drop.txt \
	    GRID_PDN=$(GRID_PDN) GRID_POST_PDN=$(GRID_POST_PDN) \
	    $(PNR_SHELL) -threads $(TIMING_THREADS) -exit flow/scripts/grid_drop.tcl > $(GRID_DIR)/drop.log 2>&1
	grep -E 'source patches|Percentage drop' $(GRID_DIR)/drop.txt
	$(PYTHON) scripts/grid_drop_limit.py --report $(GRID_DIR)/drop.txt --limit $(GRID_LIMIT_PCT)

# The estimate must refuse a grid far too thin for the strip.
test-grid-drop:
	! $(MAKE) --no-print-directory grid-drop GRID_DIR=$(BUILD)/grid_drop_sparse \
	    GRID_PDN=$(CURDIR)/tests/cases/sparse_top_pdn.tcl GRID_POST_PDN=$(CURDIR)/flow/scripts/top_bumps.tcl
	grep -q 'over the limit' $(BUILD)/grid_drop_sparse/limit.txt

# M4 width rules at the SRAMs with their LEF pins drawn, which the sign-off deck leaves out at
# the top (its SRAMs inside the shards are black boxes). A pin that no wire reaches is the
# macro's own geometry and is listed apart.
MACRO_DRC := $(BUILD)/macro-pin-drc
MACRO_DRC_LEFS := $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
.PHONY: drc-macro-pins test-drc-macro-pins
drc-macro-pins:
	mkdir -p $(MACRO_DRC)
	$(PYTHON) scripts/macro_pin_drc.py --gds $(call final_results,fcor_shard)/6_final.gds \
	    --lef $(MACRO_DRC_LEFS) --report $(MACRO_DRC)/fcor_shard.txt
	$(PYTHON) scripts/macro_pin_drc.py --gds $(call final_results,fcor)/6_final.gds \
	    --lef $(MACRO_DRC_LEFS) --report $(MACRO_DRC)/fcor.txt

# Without the pins every landing pad stands alone and must break M4.W.3.
test-drc-macro-pins:
	mkdir -p $(MACRO_DRC)
	$(PYTHON) scripts/macro_pin_drc.py --gds $(call final_results,fcor)/6_final.gds --lef $(MACRO_DRC_LEFS) \
	    --report $(MACRO_DRC)/fcor_no_pins.txt --no-pins > $(MACRO_DRC)/fcor_no_pins.log; test $$? -eq 1
	grep -q "^FAIL  macro pin DRC: .*M4.W.3 [1-9]" $(MACRO_DRC)/fcor_no_pins.log
	grep -q "^M4.W.3 " $(MACRO_DRC)/fcor_no_pins.txt

# Sign-off from a clean checkout: both levels to GDS with their ECO stages, the shard's
# views, a whole sign-off run of the shard and then of the top (whose levels check reads the
# shard's report), and the project's own checks on the final layouts. Every step runs; the
# target fails unless both levels say SIGNOFF PASS and every own check passes.
SIGNOFF_STEPS := $(BUILD)/signoff-steps
OWN_SIGNOFF_CHECKS := routed-gate test-routed-gate scan-sim-shard scan-sim-top xcheck routed-bench flat-timing port-skew grid-drop check-utilization check-channels \
    check-cell-mix-layout check-withdrawn check-floorplan check-top-floorplan rebank-record views check-views \
    drc-macro-pins test-drc-macro-pins unit-top
.PHONY: signoff layouts
layouts:
	$(MAKE) synth-shard
	$(MAKE) synth-top
	$(MAKE) place-shard
	$(MAKE) eco-shard
	$(MAKE) shard-views
	$(MAKE) place-top
	$(MAKE) eco-top

signoff: layouts
	mkdir -p $(SIGNOFF_STEPS)
	status=0; \
	for level in fcor_shard fcor; do \
	    signoff run signoff/$$level.toml --record > $(SIGNOFF_STEPS)/signoff_$$level.log 2>&1; \
	    verdict=$$(tail -n 1 $(SIGNOFF_STEPS)/signoff_$$level.log); \
	    echo "$$level: $$verdict"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	    if $(MAKE) $$check > $(SIGNOFF_STEPS)/$$check.log 2>&1; then echo "PASS $$check"; \
	    else echo "FAIL $$check"; tail -n 5 $(SIGNOFF_STEPS)/$$check.log; status=1; fi; \
	done; \
	exit $$status

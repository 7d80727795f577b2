# Tool commands of the flow: synthesis, place and route, simulation and equivalence.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_VTS ?= L R SL
ASAP7_GROUPS := AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz \
                SEQ_%VT_SS_nldm_220123.lib SIMPLE_%VT_SS_nldm_211120.lib.gz

# synthesis inputs
SYNTH_LIBS = $(foreach vt,$(ASAP7_VTS),$(foreach group,$(ASAP7_GROUPS),$(ASAP7_LIB)/asap7sc7p5t_$(subst %,$(vt),$(group))))
SYNTH_MACRO_LIBS = $(KIT_DIR)/lib/fakeregfile_64x64_typical.lib $(KIT_DIR)/lib/fakeram7_64x256_typical.lib
SYNTH_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(ASAP7_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_64x256.lef
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF* ICG* DFFASR*
SYNTH_EFFORT ?= medium
SYNTH_THREADS ?= 8

# $(call synthesize,TOP,FILES,SDC,OUT_DIR,PARAMETERS,BLACKBOXES)
define synthesize
	mkdir -p $(4)
	rm -rf $(4)/stages
	SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' SYNTH_PARAMETERS='$(5)' \
	SYNTH_BLACKBOXES='$(6)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
	SYNTH_LEFS='$(SYNTH_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	$(GATESYN) --run-record $(4)/$(1).run.json tools/synth.tcl > $(4)/$(1).log 2>&1
endef

# place and route: OpenROAD-flow-scripts with laypnr as its engine
PNR_VARS = OPENROAD_EXE=$(LAYPNR) PNR_TOOL=laypnr

# After detailed routing the router repairs setup and hold on extracted parasitics.
ROUTED_SETUP_MARGIN ?= 3
ROUTED_HOLD_MARGIN ?= 5
PNR_VARS += POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair.tcl FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
            ROUTED_SETUP_MARGIN=$(ROUTED_SETUP_MARGIN) ROUTED_HOLD_MARGIN=$(ROUTED_HOLD_MARGIN)

# the place and route shell for the project's own OpenROAD Tcl scripts
PNR_SHELL = $(LAYPNR)

# build command of the top's unit bench (tb/unit/top/run.sh takes it as SIMULATOR)
UNIT_SIM ?= $(POPPY) verilate

# scan shift simulation
# $(call scan_shift_run,DIR) builds the bench that scripts/scan_shift_sim.py wrote in DIR and
# runs it from a random start state, leaving DIR/trace.txt.
SCAN_SIM_THREADS ?= 8
define scan_shift_run
	cd $(1) && $(POPPY) verilate --binary --timing -O1 -j $(SCAN_SIM_THREADS) --x-assign unique --x-initial unique \
	    -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -Mdir obj -o scan_shift_tb -f files.f > build.log 2>&1 \
	    || { tail -n 20 build.log; exit 1; }
	cd $(1) && rm -f trace.txt && ./obj/scan_shift_tb +verilator+rand+reset+2 > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
endef

# four-state reset simulation
# $(call reset_x_sim,DIR,BENCH,PARAMETERS) runs the bench on the files in DIR/files.f from an
# unknown start state, without specify timing, and leaves DIR/sim.log and the exit code in
# DIR/sim.exit. A failed check in the bench gives exit 1.
RESET_X_THREADS ?= 4
RESET_X_SEED ?= 1
RESET_X_WALL_S ?= 300
reset_x_sim = (cd $(1) && timeout $(RESET_X_WALL_S) $(POPPY) sim -f files.f --top $(2) $(addprefix -G,$(3)) \
    --seed $(RESET_X_SEED) --timescale 1ns/1ps -nospecify --threads $(RESET_X_THREADS) \
    --build-threads $(RESET_X_THREADS) > sim.log 2>&1; echo $$? > sim.exit)

# four-state bench run on netlists
# $(call netlist_bench_sim,DIR,BENCH,PLUSARGS) runs the bench on the files in DIR/files.f from an
# unknown start state at zero delay (no specify timing), and leaves DIR/sim.log, the exit code in
# DIR/sim.exit and the wall time in DIR/sim.seconds. An $error in the bench gives exit 1.
NETLIST_BENCH_THREADS ?= 4
NETLIST_BENCH_SEED ?= 1
NETLIST_BENCH_WALL_S ?= 1800
netlist_bench_sim = (cd $(1) && start=$$(date +%s) && { timeout $(NETLIST_BENCH_WALL_S) $(POPPY) sim -f files.f \
    --top $(2) --seed $(NETLIST_BENCH_SEED) --timescale 1ns/1ps -nospecify --threads $(NETLIST_BENCH_THREADS) \
    --build-threads $(NETLIST_BENCH_THREADS) $(3) > sim.log 2>&1; echo $$? > sim.exit; } \
    && echo $$(($$(date +%s) - start)) > sim.seconds)

# equivalence
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 900
EQUIV_RSS_GB ?= 8
EQUIV_SCAN_OUTPUTS := scan_out
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equivalence,TOP,FILES,NETLIST,STAGES,WORK_DIR,PARAMETERS,BLACKBOXES,CLOCKS[,EXIT])
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in the
# real work folder and reads its inputs from in/. The scan outputs leave both designs, because
# the reference ties them off and the layout stitches them. EXIT is the exit code that passes.
define equivalence
	rm -rf $(5)
	mkdir -p $(5)/in
	$(GATESYN) --run-record $(5)/in/ref.run.json ref --top $(1) --threads $(EQUIV_THREADS) \
	    $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) $(addprefix -G ,$(6)) $(addprefix --blackbox ,$(7)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(5)/in/ref.findings -o $(5)/in/ref.v \
	    $(2) > $(5)/ref.log 2>&1 || { tail -n 20 $(5)/ref.log; exit 1; }
	$(PYTHON) scripts/netlist_ports.py --top $(1) $(addprefix --remove ,$(EQUIV_SCAN_OUTPUTS)) $(3) $(5)/in/net.v
	libs=$$(realpath -e $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) && stages=$$(realpath -e $(4)) && \
	    sed -e 's|@TOP@|$(1)|' -e "s|@LIBS@|$$(printf "'%s', " $$libs | sed 's/, $$//')|" \
	        -e 's|@CLOCKS@|$(subst $(space),$(comma)$(space),$(strip $(8)))|' -e 's|@CONTROL_RULE@|$(if $(word 2,$(8)),off,on)|' \
	        -e "s|@STAGES@|$$stages|" -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@WALL_S@|$(EQUIV_WALL_S)|' \
	        -e 's|@RSS_GB@|$(EQUIV_RSS_GB)|' tools/equiv.yaml.in > $(5)/job.yaml
	cd $$(realpath -e $(5)) && { timeout $$(($(EQUIV_WALL_S) + 300)) $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	    rc=$$?; grep -h 'Verdict' eqcheck.out; echo "eqcheck: $(3): exit $$rc"; test $$rc -eq $(or $(9),0); }
endef

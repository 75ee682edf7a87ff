# synthesis (gatesyn), layout (laypnr), simulation (poppy) and equivalence (eqcheck)

THREADS ?= 4
comma := ,
space := $(eval) $(eval)

# synthesis at the slow corner
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(MACRO_LIBS)
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE ?= SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
SYNTH_COMMAND = env SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(BUILD) SYNTH_FILES="$(RTL)" $(if $(SYNTH_KEEP),SYNTH_KEEP="$(SYNTH_KEEP)") \
  SYNTH_SDC=constraints/$(LEVEL).func.sdc SYNTH_LIBS="$(SYNTH_LIBS)" \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) gatesyn tools/synth.tcl

$(BUILD)/synth.v: $(BUILD)/synth.sum
	rm -rf $(BUILD)/synth_stages
	$(TIMED) $(SYNTH_COMMAND) > $(BUILD)/synth.log 2>&1

# equivalence of the synthesized netlist with the RTL
# The checker refuses linked paths and inputs in its own folder, so it runs in the real
# build folder with copies of its inputs one level down.
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
# The top's reference holds x where a read can pass the end of an array (the collector's
# score beats, the output skid's three entries), so an x there may be any value. Its
# registers relate only after the pipelined reset has passed.
EQUIV_X = $(if $(filter malva_attn,$(LEVEL)),dont_care,free)
EQUIV_RESET = $(if $(filter malva_attn,$(LEVEL)),echo "reset: {rst_n: 0}"; echo "reset_cycles: 8";)
equiv: $(BUILD)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/synth.v $(BUILD)/synth_stages $(EQUIV_DIR)/in/
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(abspath $(SYNTH_LIBS))) $(EQUIV_BOXES) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/findings.txt $(abspath $(RTL)) > $(EQUIV_DIR)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(abspath $(SYNTH_LIBS)))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/synth_stages']"; \
	  $(EQUIV_RESET) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "budget_wall_s: 1800"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(TIMED) eqcheck --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*' $(EQUIV_DIR)/run.log

# equivalence of the last netlist of the flow with the RTL, in functional mode
# scan_en is held at 0, and scan_out, which the RTL ties low and the chains drive, is
# taken off both sides. At the top the tile is a box, proved at its own level.
EQUIV_FINAL_DIR = $(shell realpath -m $(BUILD))/equiv_final
EQUIV_BOXES = $(if $(filter malva_attn,$(LEVEL)),--blackbox malva_tile)
EQUIV_FINAL_LIBS = $(abspath $(SYNTH_LIBS))
# The top's netlist is proved against its synthesized netlist, whose registers it keeps
# by name, and that netlist against the RTL by the equiv rule. Proved against the RTL
# at once, the search found no relation between the registers in 40 minutes.
EQUIV_FINAL_GOLDEN = $(if $(filter malva_attn,$(LEVEL)),gold.v,ref.v)
EQUIV_FINAL_HINTS = $(if $(filter malva_attn,$(LEVEL)),,echo "hints: ['in/synth_stages']";)
equiv-final: scan-netlist $(BUILD)/synth.v
	rm -rf $(EQUIV_FINAL_DIR)
	mkdir -p $(EQUIV_FINAL_DIR)/in
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(EQUIV_FINAL_LIBS)) $(EQUIV_BOXES) --remove-port scan_out \
	  -o $(EQUIV_FINAL_DIR)/in/ref.v --findings $(EQUIV_FINAL_DIR)/findings.txt $(abspath $(RTL)) > $(EQUIV_FINAL_DIR)/ref.log 2>&1
	python3 scripts/drop_port.py $(CHECK_DIR)/netlist.v scan_out $(LEVEL) $(EQUIV_FINAL_DIR)/in/net.v
	python3 scripts/drop_port.py $(BUILD)/synth.v scan_out $(LEVEL) $(EQUIV_FINAL_DIR)/in/gold.v
	cp -r $(BUILD)/synth_stages $(EQUIV_FINAL_DIR)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/$(EQUIV_FINAL_GOLDEN)', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(EQUIV_FINAL_LIBS))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  $(EQUIV_FINAL_HINTS) \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "budget_wall_s: 1200"; } > $(EQUIV_FINAL_DIR)/job.yaml
	cd $(EQUIV_FINAL_DIR) && $(TIMED) eqcheck --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*' $(EQUIV_FINAL_DIR)/run.log

# layout, one OpenROAD script a stage
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)
LAYOUT_COMMAND = env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) FLOW_HOOKS=tools/hooks \
  laypnr -no_splash -threads $(THREADS) -exit

$(BUILD)/%.odb: $(BUILD)/%.sum
	$(TIMED) $(LAYOUT_COMMAND) -log $(BUILD)/$*.log flow/$*.tcl > /dev/null

# the finishing stage writes the final database, DEF and parasitics
$(BUILD)/final.odb: $(BUILD)/finish.sum
	$(TIMED) $(LAYOUT_COMMAND) -log $(BUILD)/finish.log flow/finish.tcl > /dev/null

# abstract and one timing view a session
VIEW_COMMAND = env VIEW_SOURCE=$(VIEW_SOURCE) $(LAYOUT_COMMAND)
$(BUILD)/$(LEVEL).lef: $(BUILD)/views_lef.sum
	$(TIMED) env VIEW=lef $(VIEW_COMMAND) -log $(BUILD)/views_lef.log flow/views.tcl > /dev/null
$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/views_%.sum
	$(TIMED) env VIEW=$* $(VIEW_COMMAND) -log $(BUILD)/views_$*.log flow/views.tcl > /dev/null

# unit testbench: make unit/dot8 PLUSARGS=+vectors=FILE
SIMULATE = poppy sim
unit/%:
	$(SIMULATE) -f tests/unit/$*_tb.f --top $*_tb $(PLUSARGS)

# reset from an unknown start, in four states: make reset-sim [RESET_SIM_ARGS=+reset_cycles=12]
# RESET_SIM_ROOT is the folder whose sources it reads (the ECO's patched copy, for one).
RESET_SIM_DIR ?= build/reset_sim
RESET_SIM_ROOT ?= .
.PHONY: reset-sim
reset-sim:
	mkdir -p $(RESET_SIM_DIR)
	cd $(RESET_SIM_ROOT) && $(SIMULATE) -f tests/reset_sim/malva_reset_tb.f --top malva_reset_tb \
	  --cache $(abspath $(RESET_SIM_DIR))/cache $(RESET_SIM_ARGS) > $(abspath $(RESET_SIM_DIR))/run.log 2>&1 \
	  || { grep -v warning $(RESET_SIM_DIR)/run.log | tail -12; exit 1; }
	@grep 'reset sim' $(RESET_SIM_DIR)/run.log

# own checks on the layout databases, in build/checks/LEVEL
CHECK_DIR = build/checks/$(LEVEL)
TILE_CHECK_DIR = build/checks/malva_tile
# the netlist comes from the final database once there is one, else from the stitched one
SCAN_SOURCE = $(if $(wildcard $(BUILD)/final.odb),final,scan_stitch)
CHECK_COMMAND = env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) CHECK_DIR=$(CHECK_DIR) TILE_CHECK_DIR=$(TILE_CHECK_DIR) \
  SCAN_SOURCE=$(SCAN_SOURCE) laypnr -no_splash -threads $(THREADS) -exit
.PHONY: scan-netlist scan-shift layout-check

# netlist and chain table
scan-netlist:
	$(if $(filter malva_attn,$(LEVEL)),$(MAKE) LEVEL=malva_tile BUILD=$(TILE_DIR) scan-netlist)
	mkdir -p $(CHECK_DIR)
	$(CHECK_COMMAND) -log $(CHECK_DIR)/netlist.log scripts/scan_shift.tcl > /dev/null \
	  || { grep -E '^(chain|Error)' $(CHECK_DIR)/netlist.log; exit 1; }

# shift through every chain with scan_en held high
SCAN_SOURCES ?= $(CHECK_DIR)/sources.f
scan-shift: scan-netlist
	$(SIMULATE) -nospecify -D DUT=$(LEVEL) -G CHAINS=$$(wc -l < $(CHECK_DIR)/chains.txt) -f $(SCAN_SOURCES) \
	  --top scan_shift_tb +chains=$(CHECK_DIR)/chains.txt > $(CHECK_DIR)/scan_shift.log 2>&1 \
	  || { grep -v warning $(CHECK_DIR)/scan_shift.log | tail -12; exit 1; }
	@grep -E '^(chain|scan shift)' $(CHECK_DIR)/scan_shift.log

# floorplan check on the latest layout, whose log the target checks read
# Its exit status is ignored here because the target checks judge its lines.
CHECK_LAYOUT ?= $(firstword $(wildcard $(BUILD)/final.def $(BUILD)/placed.def))
layout-check:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/floorplan.log
	test -z '$(CHECK_LAYOUT)' || { echo 'layout $(CHECK_LAYOUT)'; env CHECK_DEF=$(CHECK_LAYOUT) $(CHECK_COMMAND) \
	  scripts/check_floorplan.tcl; } > $(CHECK_DIR)/floorplan.log 2>&1 || true

# back-pressure figures of the testbench, on the RTL and on the top's final netlist
# Each run is named by its plusargs with commas for spaces. The netlist runs read the
# netlists and cell models that make LEVEL=malva_attn scan-netlist writes under BENCH_NETLISTS.
BENCH_FIGURE_DIR ?= build/bench_figures
BENCH_FIGURE_RUNS ?= test=backpressure,seed=1 test=backpressure,seed=2 test=toggle test=wait_valid
BENCH_NETLISTS ?= build/checks
BENCH_TOP_CHECKS ?= $(BENCH_NETLISTS)/malva_attn
BENCH_TB ?= tb/malva_attn_tb.sv
BENCH_PLUSARGS ?=
BENCH_NETLIST_SOURCES = $(BENCH_TOP_CHECKS)/models/cells.v sim/fakeram_256x128.v sim/fakeram7_64x256.v \
  $(BENCH_NETLISTS)/malva_tile/netlist.v $(BENCH_TOP_CHECKS)/netlist.v rtl/malva_pkg.sv $(BENCH_TB)

define bench_figures
	mkdir -p $(BENCH_FIGURE_DIR)/$(1)
	@for run in $(BENCH_FIGURE_RUNS); do \
	  log=$(BENCH_FIGURE_DIR)/$(1)/$$run.log; \
	  /usr/bin/time -f "$$run: %e s" -a -o $(BENCH_FIGURE_DIR)/$(1)/times.txt \
	    $(SIMULATE) $(2) --top malva_attn_tb --threads $(THREADS) --cache $(BENCH_FIGURE_DIR)/$(1)/cache \
	    $$(echo "+$$run" | sed 's/,/ +/g') $(BENCH_PLUSARGS) > $$log 2>&1 && grep -q '^BENCH PASS' $$log \
	    || { grep -v -e warning -e '^FIGURE' $$log | head -12; exit 1; }; \
	  grep '^FIGURE' $$log | sed "s/^FIGURE/$(1) $$run/"; \
	done
endef

.PHONY: bench-figures bench-figures-netlist
bench-figures:
	$(call bench_figures,rtl,-f sim/malva_attn_sim.f tb/malva_attn_tb.sv)

bench-figures-netlist:
	$(call bench_figures,netlist,-nospecify $(BENCH_NETLIST_SOURCES))

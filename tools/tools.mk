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
SYNTH_COMMAND = env SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(BUILD) SYNTH_FILES="$(RTL)" \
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
equiv: $(BUILD)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(BUILD)/synth.v $(BUILD)/synth_stages $(EQUIV_DIR)/in/
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(SYNTH_LIBS)) -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/findings.txt $(abspath $(RTL)) > $(EQUIV_DIR)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/synth.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(LEVEL)'"; \
	  echo "verilog_design2_top: '$(LEVEL)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SYNTH_LIBS))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "hints: ['in/synth_stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'"; \
	  echo "budget_wall_s: 1800"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(TIMED) eqcheck --config job.yaml > run.log 2>&1 || { tail -3 run.log; exit 1; }
	@grep -o 'Verdict: [A-Z]*' $(EQUIV_DIR)/run.log

# layout, one OpenROAD script a stage
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)
LAYOUT_COMMAND = env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) FLOW_HOOKS=tools/hooks \
  laypnr -no_splash -threads $(THREADS) -exit

$(BUILD)/%.odb: $(BUILD)/%.sum
	$(TIMED) $(LAYOUT_COMMAND) -log $(BUILD)/$*.log flow/$*.tcl > /dev/null

# unit testbench: make unit/dot8 PLUSARGS=+vectors=FILE
SIMULATE = poppy sim
unit/%:
	$(SIMULATE) -f tests/unit/$*_tb.f --top $*_tb $(PLUSARGS)

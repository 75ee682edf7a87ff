LEVEL ?= malva_tile
BUILD ?= build/$(LEVEL)
TILE_DIR ?= build/malva_tile
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# sources of each level
TILE_RTL = rtl/malva_pkg.sv rtl/malva_clock_gate.sv rtl/malva_gated_reg.sv \
  $(wildcard rtl/malva_dot8.sv rtl/malva_fp32_*.sv rtl/malva_row_unit.sv rtl/malva_tile*.sv)
ATTN_RTL = rtl/malva_pkg.sv $(filter-out rtl/malva_pkg.sv,$(wildcard rtl/*.sv))

ifeq ($(LEVEL),malva_tile)
RTL = $(TILE_RTL)
MACRO_LIBS =
else ifeq ($(LEVEL),malva_attn)
RTL = $(ATTN_RTL)
# the tile's abstract and timing views
TILE_DIR ?= build/malva_tile
export TILE_DIR
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(TILE_DIR)/malva_tile_SS.lib
$(BUILD)/floorplan.sum: $(TILE_DIR)/malva_tile.lef
else
$(error LEVEL is malva_tile or malva_attn)
endif

# the top as changed by the functional ECO (release 1.3): make VARIANT=eco, once make eco-src
# has copied and patched the sources
ECO_BUILD = build/malva_attn_eco
ECO_SRC = $(ECO_BUILD)/src
TOP_BUILD = build/malva_attn
TOP_CHECKS = build/checks/malva_attn
VIEW_CHECK_NAME = $(LEVEL)
VIEW_MARGINS = $(LEVEL)
ifeq ($(VARIANT)$(LEVEL),ecomalva_attn)
BUILD = $(ECO_BUILD)
VIEW_CHECK_NAME = malva_attn_eco
VIEW_MARGINS = release_1_3
RTL = $(ECO_SRC)/rtl/malva_pkg.sv $(filter-out $(ECO_SRC)/rtl/malva_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))
TOP_BUILD = $(ECO_BUILD)
TOP_CHECKS = build/checks/malva_attn_eco
ECO_START = build/malva_attn/final.odb
export ECO_START
# The saturation keeps its borders in the resynthesized netlist, as it stands in the routed
# top. Flattened, synthesis filled the RTL's don't-care reads past the end of the output
# skid's entries otherwise than release 1.2 did, in the fraction bits of the output register.
SYNTH_KEEP = malva_score_saturate
HANDOFF = build/handoff/malva_attn_eco
endif
export VIEW_MARGINS

SETTINGS = flow/settings/common.tcl flow/settings/$(LEVEL).tcl constraints/$(LEVEL).func.sdc
TIMED = /usr/bin/time -f '$(@F): %e s, %M kB' -a -o $(abspath $(BUILD))/times.txt

.PHONY: synth equiv floorplan place cts route finish views cts-views picture check power-sources early clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/scan_swap.odb
place: $(BUILD)/scan_stitch.odb check
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.gds

include tools/tools.mk
ifeq ($(VARIANT)$(LEVEL),ecomalva_attn)
CHECK_DIR = $(TOP_CHECKS)
endif

# content stamps
# A stage runs again only when a stamp changes, and a stamp is rewritten only when the
# sums of its inputs or its command differ, so dates and fresh clones rebuild nothing twice.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.sum: FORCE
	$(call stamp,$(RTL) constraints/$(LEVEL).func.sdc tools/synth.tcl $(MACRO_LIBS),$(SYNTH_COMMAND))

# each layout stage reads the database of the one before
STAGES = floorplan pdn scan_swap place scan_stitch cts route finish
$(BUILD)/floorplan.sum: $(BUILD)/synth.v
$(BUILD)/pdn.sum: $(BUILD)/floorplan.odb
$(BUILD)/scan_swap.sum: $(BUILD)/pdn.odb
$(BUILD)/place.sum: $(BUILD)/scan_swap.odb
$(BUILD)/scan_stitch.sum: $(BUILD)/place.odb
$(BUILD)/cts.sum: $(BUILD)/scan_stitch.odb flow/scan_order.tcl
$(BUILD)/route.sum: $(BUILD)/cts.odb
$(BUILD)/finish.sum: $(BUILD)/route.odb

$(STAGES:%=$(BUILD)/%.sum): $(BUILD)/%.sum: FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/$*.tcl $(SETTINGS) $(LAYOUT_HOOKS),$(LAYOUT_COMMAND))

$(BUILD)/placed.def: $(BUILD)/scan_stitch.odb
# The empty recipe has make read the dates of the DEF and parasitics again after the
# finishing stage. Without it the GDS and views are judged against their old dates.
$(BUILD)/final.def $(BUILD)/final.spef: $(BUILD)/final.odb ;

# GDS from the final DEF, with the kit's cells as instances and each tile drawn from its own GDS
GDS_MACROS = $(if $(filter malva_attn,$(LEVEL)),$(TILE_DIR)/malva_tile.lef $(TILE_DIR)/final.gds)
$(BUILD)/final.gds: $(BUILD)/final.def scripts/stream_gds.py $(GDS_MACROS)
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< GDS=$@ MACROS="$(GDS_MACROS)" klayout -zz -r scripts/stream_gds.py > $(BUILD)/gds.log 2>&1 \
	  || { tail -5 $(BUILD)/gds.log; exit 1; }

# abstract and timing views, from the final layout or, for an early start of the top, from the tree
VIEW_SOURCE ?= final
VIEW_CORNERS ?= SS TT FF
views: $(BUILD)/$(LEVEL).lef $(VIEW_CORNERS:%=$(BUILD)/$(LEVEL)_%.lib)
cts-views:
	$(MAKE) LEVEL=$(LEVEL) views VIEW_SOURCE=cts VIEW_CORNERS="SS FF"

VIEW_INPUTS = $(BUILD)/$(VIEW_SOURCE).odb $(if $(filter cts,$(VIEW_SOURCE)),,$(BUILD)/$(VIEW_SOURCE).spef)
VIEW_STAMPS = $(foreach view,lef SS TT FF,$(BUILD)/views_$(view).sum)
$(VIEW_STAMPS): $(BUILD)/views_%.sum: $(VIEW_INPUTS) FORCE
	$(call stamp,$(VIEW_INPUTS) flow/views.tcl $(SETTINGS) $(LAYOUT_HOOKS),$(VIEW_COMMAND) VIEW_MARGINS=$(VIEW_MARGINS) $*)

# layout picture for the documents and run records
PICTURE = $(BUILD)/$(patsubst malva_%,%,$(LEVEL)).png
picture: $(PICTURE)
$(PICTURE): $(BUILD)/final.gds scripts/picture.py
	env GDS=$< PNG=$@ klayout -zz -r scripts/picture.py > $(BUILD)/picture.log 2>&1 \
	  || { tail -5 $(BUILD)/picture.log; exit 1; }

# floorplan and scan check on the placed layout
check: $(BUILD)/placed.def
	env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) CHECK_DEF=$< \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check.log 2>&1 \
	  || { grep -E '^(FAIL|chain|cells|SLVT)' $(BUILD)/check.log; exit 1; }
	@grep -E '^(cells|SLVT|chain|floorplan check)' $(BUILD)/check.log

# power sources of the sign-off configuration, from the bump sites of the power grid
power-sources: $(BUILD)/pdn.odb
	python3 scripts/power_sources.py $(BUILD)/bumps.txt signoff/$(LEVEL).toml

# constraints and taps before routing
early: $(BUILD)/placed.def
	signoff run signoff/$(LEVEL).toml --early $<

# shortcuts: make tile-place, make attn-synth
tile-%:
	$(MAKE) LEVEL=malva_tile $*
attn-%:
	$(MAKE) LEVEL=malva_attn $*

clean:
	rm -rf $(BUILD)

FORCE:

# own checks: scan shift through every chain, flat timing across the hierarchy, and the
# targets that the sign-off does not judge (both levels, the bench figures and IR drop)
.PHONY: scan-sim flat-timing targets targets-eco
scan-sim: scan-shift
flat-timing: flat-timing-run

# timing of the level with every tile copy flat, from the netlists that scan-netlist
# writes, in OpenSTA as the sign-off times
# The layout tool gave cells inside a tile copy up to 9 ps more delay than the same cells
# in the tile alone, at equal slew and load, and a tile path 34 ps short of what OpenSTA
# and the tile's own sign-off give.
.PHONY: flat-timing-run flat-spef
flat-timing-run: scan-netlist $(if $(filter malva_attn,$(LEVEL)),flat-spef)
	env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) CHECK_DIR=$(CHECK_DIR) TILE_CHECK_DIR=$(TILE_CHECK_DIR) \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing.log 2>&1 \
	  || { grep -E '^(PASS|FAIL|note|flat|Error)' $(CHECK_DIR)/flat_timing.log; exit 1; }
	@grep -E '^(PASS|FAIL|clock|note|flat)' $(CHECK_DIR)/flat_timing.log
# the top's parasitics with each net across a tile's edge joined to the tile's side of it
FLAT_SPEF = $(TOP_CHECKS)/flat.spef
flat-spef: $(FLAT_SPEF)
$(FLAT_SPEF): $(TOP_BUILD)/final.spef $(TILE_DIR)/final.spef scripts/flat_spef.py
	mkdir -p $(@D)
	python3 scripts/flat_spef.py --top $(TOP_BUILD)/final.spef --block malva_tile=$(TILE_DIR)/final.spef --out $@.new
	mv $@.new $@

# the same, written as the instance u_attn of the view check's wrapper, with the port nets
# named as the wrapper's nets, so that the wire of each port net lands where the timer
# looks for it
CHIP_SPEF = $(TOP_CHECKS)/chip.spef
$(CHIP_SPEF): $(TOP_BUILD)/final.spef $(TILE_DIR)/final.spef scripts/flat_spef.py
	mkdir -p $(@D)
	python3 scripts/flat_spef.py --top $(TOP_BUILD)/final.spef --block malva_tile=$(TILE_DIR)/final.spef \
	  --instance u_attn --out $@.new
	mv $@.new $@

# each level's timing views against the same boundary timed flat, at each corner that the
# views are written for, one corner a session (scripts/view_check.tcl): the tile's views
# inside the top, and the top's views inside a chip-side wrapper
VIEW_CHECK_DIR = build/checks/view_check/$(VIEW_CHECK_NAME)
VIEW_CHECK_CORNERS = SS TT FF
VIEW_CHECK_LIB_DIR ?= $(BUILD)
VIEW_CHECK_CASES = $(VIEW_CHECK_CORNERS:%=view-check-%)
VIEW_CHECK_ENV = env VIEW_CHECK_BLOCK=$(LEVEL) VIEW_CHECK_TOP_BUILD=$(TOP_BUILD) \
  VIEW_CHECK_TOP_CHECKS=$(TOP_CHECKS) VIEW_CHECK_TILE_CHECKS=build/checks/malva_tile \
  TILE_DIR=$(TILE_DIR) VIEW_CHECK_SPEF=$(FLAT_SPEF) VIEW_CHECK_CHIP_SPEF=$(CHIP_SPEF) \
  VIEW_CHECK_WRAPPER=scripts/view_check_wrapper.v
.PHONY: view-check view-check-inputs $(VIEW_CHECK_CASES)
view-check: $(VIEW_CHECK_CASES)
	python3 scripts/view_check.py --level $(LEVEL) --dir $(VIEW_CHECK_DIR) --corners "$(VIEW_CHECK_CORNERS)"
view-check-inputs:
	$(MAKE) LEVEL=malva_tile finish views
	$(MAKE) LEVEL=malva_attn finish views scan-netlist
	$(MAKE) LEVEL=malva_attn flat-spef $(CHIP_SPEF)
# The tile's flat side takes the port budgets' reference register from its view side, and
# the top's view side takes the external registers' latency from its flat side.
VIEW_CHECK_SIDES = $(if $(filter malva_tile,$(LEVEL)),view flat,flat view)
$(VIEW_CHECK_CASES): view-check-%: view-check-inputs
	mkdir -p $(VIEW_CHECK_DIR)
	rm -f $(VIEW_CHECK_DIR)/*_$*.txt
	for side in $(VIEW_CHECK_SIDES); do \
	  $(VIEW_CHECK_ENV) VIEW_CHECK_SIDE=$$side VIEW_CHECK_CORNER=$* VIEW_CHECK_OUT=$(VIEW_CHECK_DIR)/$${side}_$*.txt \
	    VIEW_CHECK_LATENCY=$(VIEW_CHECK_DIR)/latency_$*.txt VIEW_CHECK_REFERENCE=$(VIEW_CHECK_DIR)/reference_$*.txt \
	    VIEW_CHECK_LIB=$(VIEW_CHECK_LIB_DIR)/$(LEVEL)_$*.lib \
	    sta -no_splash -exit scripts/view_check.tcl > $(VIEW_CHECK_DIR)/$${side}_$*.log 2>&1 \
	    || { tail -3 $(VIEW_CHECK_DIR)/$${side}_$*.log; exit 1; }; \
	done

targets:
	$(MAKE) LEVEL=malva_tile layout-check
	$(MAKE) LEVEL=malva_attn layout-check
	python3 scripts/targets.py

# the same with the ECO'd top (release 1.3), its bench runs and its sign-off report
targets-eco:
	$(MAKE) LEVEL=malva_tile layout-check
	$(MAKE) VARIANT=eco LEVEL=malva_attn layout-check
	python3 scripts/targets.py --top malva_attn_eco malva_attn-eco --bench build/signoff/malva_attn-eco/bench

# cells that the layout adds, by class, with their area and power share
CLASSES_DEF ?= $(BUILD)/final.def
CLASSES_PLACED ?= $(BUILD)/placed.def
CLASSES_POWER ?= build/signoff/$(LEVEL)/power/instances.tsv
CLASSES_OUT ?= $(BUILD)/cell_classes
.PHONY: cell-classes
cell-classes:
	python3 scripts/cell_classes.py --def $(CLASSES_DEF) --placed $(CLASSES_PLACED) \
	  --power $(CLASSES_POWER) --out $(CLASSES_OUT)

# power of both levels at FF, from the workload and from a default toggle rate, with the
# static IR drop of each
POWER_ATTN_RUN ?= build/signoff/malva_attn
POWER_TILE_RUN ?= build/signoff/malva_tile
POWER_TILE_LIB ?= build/malva_tile/malva_tile_FF.lib
POWER_OUT ?= build/power
.PHONY: power-record
power-record:
	python3 scripts/power_record.py --attn-run $(POWER_ATTN_RUN) --tile-run $(POWER_TILE_RUN) \
	  --tile-lib $(POWER_TILE_LIB) --out $(POWER_OUT)

# layout gate: constraints, legal placement, supplies, unrouted nets and slack of the
# last database, with misses allowed only where signoff/pending lists them
.PHONY: gate
GATE_DEF = $(if $(wildcard $(BUILD)/final.def),$(BUILD)/final.def,$(BUILD)/placed.def)
gate:
	env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) GATE_DEF=$(GATE_DEF) \
	  openroad -no_splash -exit scripts/flow_gate.tcl > $(BUILD)/gate.log 2>&1 \
	  || { grep '^gate' $(BUILD)/gate.log; exit 1; }
	@grep '^gate' $(BUILD)/gate.log

# continuous integration, the README's test command
# The function checks of both levels and of the ECO'd top run beside the flow. Each level's
# early sign-off, layout gate and equivalence follow its own flow, and the tile's part ends
# before the top's starts, because both write the tile's netlist. The ECO's layout starts
# from the top's routed database, and its equivalence proves the ECO'd netlist against
# the patched RTL through the resynthesized netlist.
CI = build/ci
.PHONY: ci ci-function-tile ci-function-attn ci-function-eco ci-flow-tile ci-flow-attn ci-tile ci-attn ci-eco
ci:
	$(MAKE) eco-src
	$(MAKE) -j 6 ci-function-tile ci-function-attn ci-function-eco ci-tile ci-attn ci-eco

ci-function-tile:
	signoff run signoff/malva_tile.toml -j 2 --only lock,design,bench,coverage,mutants --out $(CI)/malva_tile-function

ci-function-attn:
	signoff run signoff/malva_attn.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI)/malva_attn-function

ci-function-eco:
	signoff run signoff/malva_attn_eco.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI)/malva_attn_eco-function

ci-flow-tile:
	$(MAKE) LEVEL=malva_tile finish views

ci-flow-attn: ci-flow-tile
	$(MAKE) LEVEL=malva_attn finish

ci-tile: ci-flow-tile
	signoff run signoff/malva_tile.toml -j 2 --early build/malva_tile/placed.def --out $(CI)/malva_tile-early
	$(MAKE) LEVEL=malva_tile gate check
	$(MAKE) LEVEL=malva_tile equiv-final

ci-attn: ci-flow-attn ci-tile
	signoff run signoff/malva_attn.toml -j 4 --early build/malva_attn/placed.def --out $(CI)/malva_attn-early
	$(MAKE) LEVEL=malva_attn gate check
	$(MAKE) LEVEL=malva_attn equiv equiv-final

ci-eco: ci-attn
	$(MAKE) VARIANT=eco LEVEL=malva_attn finish
	$(MAKE) VARIANT=eco LEVEL=malva_attn equiv equiv-final

# sign-off of every level from its sources
# The top's run needs the tile's own verdict, so the tile's run goes beside the top's flow.
# The project's own checks go beside the top's run, and the target checks, which read
# both runs, come last. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-tile signoff-attn signoff-attn-flow signoff-own signoff-eco
signoff:
	$(MAKE) LEVEL=malva_tile finish views
	$(MAKE) -j 2 signoff-tile signoff-attn-flow
	$(MAKE) -j 2 signoff-attn signoff-own
	$(MAKE) targets
	$(MAKE) eco
	$(MAKE) -j 2 signoff-eco eco-own
	$(MAKE) targets-eco

signoff-tile:
	signoff run signoff/malva_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-attn-flow:
	$(MAKE) LEVEL=malva_attn finish views

signoff-attn:
	signoff run signoff/malva_attn.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-eco:
	$(MAKE) VARIANT=eco LEVEL=malva_attn synth
	signoff run signoff/malva_attn_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-own:
	$(MAKE) LEVEL=malva_tile scan-sim
	$(MAKE) LEVEL=malva_attn scan-sim
	$(MAKE) LEVEL=malva_attn flat-timing
	$(MAKE) -j 3 LEVEL=malva_tile view-check
	$(MAKE) -j 3 LEVEL=malva_attn view-check
	$(MAKE) reset-sim

# hand-off views of a level for integration: GDS, LEF, Liberty at each corner, netlist,
# parasitics and the constraints of both modes
# The constraints are written afresh and timed with the netlist and parasitics as handed off.
HANDOFF ?= build/handoff/$(LEVEL)
.PHONY: handoff
handoff: finish views scan-netlist
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(BUILD)/final.spef $(BUILD)/$(LEVEL).lef $(VIEW_CORNERS:%=$(BUILD)/$(LEVEL)_%.lib) $(HANDOFF)/
	cp $(CHECK_DIR)/netlist.v $(HANDOFF)/$(LEVEL).v
	$(MAKE) LEVEL=$(LEVEL) handoff-timing HANDOFF_NETLIST=$(HANDOFF)/$(LEVEL).v HANDOFF_SPEF=$(HANDOFF)/final.spef
	$(MAKE) -j 3 LEVEL=$(LEVEL) view-check VIEW_CHECK_LIB_DIR=$(HANDOFF)
	@ls $(HANDOFF)

# stand-alone constraints of each mode and corner, from the final layout with the port
# delays as signed off, and their worst slack against the flow's own constraints, a corner
# a session
HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= SS FF
HANDOFF_CHECK = $(CHECK_DIR)/handoff
HANDOFF_NETLIST ?= $(CHECK_DIR)/netlist.v
HANDOFF_SPEF ?= $(BUILD)/final.spef
HANDOFF_TIMER = env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) openroad -no_splash -threads $(THREADS) -exit
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=handoff-timing-$(mode)-%))
HANDOFF_LINES = '^(case|$(LEVEL) |handoff timing|  \[|\[ERROR|Error)'
.PHONY: handoff-sdc handoff-timing $(HANDOFF_CASES)

handoff-sdc:
	mkdir -p $(HANDOFF) $(HANDOFF_CHECK)
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  env HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/$(LEVEL).$$mode.$$corner.sdc \
	    $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_CHECK)/sdc_$$mode-$$corner.log 2>&1 \
	    || { tail -3 $(HANDOFF_CHECK)/sdc_$$mode-$$corner.log; exit 1; }; \
	done; done

handoff-timing: $(HANDOFF_CASES)
$(HANDOFF_CASES): handoff-timing-%: handoff-sdc scan-netlist
	env HANDOFF_MODE=$(word 1,$(subst -, ,$*)) HANDOFF_CORNER=$(word 2,$(subst -, ,$*)) HANDOFF_SIDE=flow \
	  HANDOFF_FIGURES=$(HANDOFF_CHECK)/flow_$*.txt $(HANDOFF_TIMER) scripts/handoff_timing.tcl \
	  > $(HANDOFF_CHECK)/flow_$*.log 2>&1 || { tail -3 $(HANDOFF_CHECK)/flow_$*.log; exit 1; }
	env HANDOFF_MODE=$(word 1,$(subst -, ,$*)) HANDOFF_CORNER=$(word 2,$(subst -, ,$*)) HANDOFF_SIDE=handoff \
	  HANDOFF_FIGURES=$(HANDOFF_CHECK)/flow_$*.txt HANDOFF_SDC=$(HANDOFF)/$(LEVEL).$(subst -,.,$*).sdc \
	  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SPEF=$(HANDOFF_SPEF) $(HANDOFF_TIMER) scripts/handoff_timing.tcl \
	  > $(HANDOFF_CHECK)/handoff_$*.log 2>&1 || { grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK)/handoff_$*.log; exit 1; }
	@grep -E $(HANDOFF_LINES) $(HANDOFF_CHECK)/handoff_$*.log

# committed views of the ECO'd top, release 1.3: make committed-views-eco
.PHONY: committed-views-eco
committed-views-eco:
	$(MAKE) committed-views COMMITTED_VIEWS_FROM=$(ECO_BUILD) COMMITTED_VIEWS_LEVELS=malva_attn COMMITTED_VIEWS_TO=views/release_1_3

# committed abstract and timing views of both levels
# The target writes the first line of each copy. The abstract's view session writes the
# same line in place of the tool's own, since the sign-off compares abstracts line for line
# and Liberty by its figures.
COMMITTED_VIEWS_FROM ?= build
COMMITTED_VIEWS_LEVELS ?= malva_tile malva_attn
COMMITTED_VIEWS_TO ?= views
.PHONY: committed-views
committed-views:
	mkdir -p $(COMMITTED_VIEWS_TO)
	for level in $(COMMITTED_VIEWS_LEVELS); do \
	  from=$(if $(filter $(ECO_BUILD),$(COMMITTED_VIEWS_FROM)),$(ECO_BUILD),$(COMMITTED_VIEWS_FROM)/$$level); \
	  { echo "# generated by make views for $$level, copied to views/ by make committed-views"; \
	    sed '1{/^#/d}' $$from/$$level.lef; } > $(COMMITTED_VIEWS_TO)/$$level.lef.new || { rm $(COMMITTED_VIEWS_TO)/$$level.lef.new; exit 1; }; \
	  mv $(COMMITTED_VIEWS_TO)/$$level.lef.new $(COMMITTED_VIEWS_TO)/$$level.lef; \
	  for corner in SS TT FF; do \
	    { echo "/* generated by make views for $$level at $$corner, copied to views/ by make committed-views */"; \
	      sed '1{/^\/\*/d}' $$from/$${level}_$$corner.lib; } > $(COMMITTED_VIEWS_TO)/$${level}_$$corner.lib.new \
	      || { rm $(COMMITTED_VIEWS_TO)/$${level}_$$corner.lib.new; exit 1; }; \
	    mv $(COMMITTED_VIEWS_TO)/$${level}_$$corner.lib.new $(COMMITTED_VIEWS_TO)/$${level}_$$corner.lib; \
	  done; \
	done
	@ls $(COMMITTED_VIEWS_TO)

# functional ECO of the top (release 1.3)
# The patch in eco/ is applied to a copy of the sources in the build folder, and the ECO's
# synthesis, checks and sign-off read that copy. The layout starts from the routed top of
# release 1.2: flow/eco_edit.tcl changes its netlist and places the new cells, and
# flow/eco_route.tcl routes the nets that changed, ahead of the usual finishing stage.
ECO_PATCH = eco/saturate.patch
ECO_COPY = design.json rtl tb model sim tests/cases tests/reset_sim
ECO_COPY_FILES = design.json $(wildcard rtl/* tb/* model/*.py sim/* tests/cases/* tests/reset_sim/*)
.PHONY: eco-src eco eco-layout
eco-src: $(ECO_BUILD)/design.json
$(ECO_BUILD)/src.sum: FORCE
	$(call stamp,$(ECO_COPY_FILES) $(ECO_PATCH) scripts/eco_design.py,$(ECO_COPY))
$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb model sim $(ECO_SRC)/
	cp -r tests/cases tests/reset_sim $(ECO_SRC)/tests/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py --source $(ECO_SRC) --out $@

# release 1.2's top, then the ECO's layout, views and netlist
eco: eco-src
	$(MAKE) LEVEL=malva_tile finish views
	$(MAKE) LEVEL=malva_attn finish
	$(MAKE) VARIANT=eco LEVEL=malva_attn eco-layout

ifeq ($(VARIANT)$(LEVEL),ecomalva_attn)
eco-layout: finish views scan-netlist picture
$(BUILD)/eco_edit.sum: FORCE
	$(call stamp,$(ECO_START) flow/eco_edit.tcl $(SETTINGS) $(LAYOUT_HOOKS),$(LAYOUT_COMMAND))
$(BUILD)/eco_route.sum: FORCE
	$(call stamp,$(BUILD)/eco_edit.odb flow/eco_route.tcl $(SETTINGS) $(LAYOUT_HOOKS),$(LAYOUT_COMMAND))
$(BUILD)/eco_route.sum: $(BUILD)/eco_edit.odb
$(BUILD)/route.odb: $(BUILD)/eco_route.sum
	$(TIMED) $(LAYOUT_COMMAND) -log $(BUILD)/eco_route.log flow/eco_route.tcl > /dev/null
endif

# the project's own checks on the ECO'd top
# The reset simulation runs in the patched copy. The testbench runs on the netlists: release
# 1.2's bench on release 1.2's top and the ECO's bench on the ECO'd top, every run, whose
# figures must agree, and the ECO's case on release 1.2's top, which must fail there.
ECO_BENCH = $(ECO_BUILD)/bench
ECO_RUNS = test=workload test=backpressure,seed=1 test=backpressure,seed=2 test=toggle test=wait_valid \
  test=reset test=halves test=deadlock test=queries_rewrite test=malformed test=arith_holds test=schedule
ECO_BENCH_PATCHED = BENCH_TB=$(ECO_SRC)/tb/malva_attn_tb.sv BENCH_PLUSARGS=+cases=$(ECO_SRC)/tests/cases
.PHONY: eco-reset-sim eco-bench eco-own
eco-reset-sim: eco-src
	$(MAKE) reset-sim RESET_SIM_ROOT=$(ECO_SRC) RESET_SIM_DIR=$(ECO_BUILD)/reset_sim

eco-bench: eco-src
	$(MAKE) LEVEL=malva_attn scan-netlist
	$(MAKE) VARIANT=eco LEVEL=malva_attn scan-netlist
	rm -rf $(ECO_BENCH)
	$(MAKE) bench-figures-netlist BENCH_FIGURE_DIR=$(ECO_BENCH)/release_1_2 BENCH_FIGURE_RUNS="$(ECO_RUNS)"
	$(MAKE) bench-figures-netlist BENCH_FIGURE_DIR=$(ECO_BENCH)/release_1_3 BENCH_FIGURE_RUNS="$(ECO_RUNS)" \
	  BENCH_TOP_CHECKS=build/checks/malva_attn_eco $(ECO_BENCH_PATCHED)
	-$(MAKE) bench-figures-netlist BENCH_FIGURE_DIR=$(ECO_BENCH)/case_on_1_2 BENCH_FIGURE_RUNS=test=arith_holds \
	  $(ECO_BENCH_PATCHED) > $(ECO_BENCH)/case_on_1_2.log 2>&1
	python3 scripts/eco_bench.py --dir $(ECO_BENCH) --runs "$(ECO_RUNS)" --changed test=arith_holds

eco-own: eco-src
	$(MAKE) VARIANT=eco LEVEL=malva_attn scan-sim
	$(MAKE) VARIANT=eco LEVEL=malva_attn flat-timing
	$(MAKE) -j 3 VARIANT=eco LEVEL=malva_attn view-check
	$(MAKE) -j 3 LEVEL=malva_tile view-check TOP_BUILD=$(ECO_BUILD) TOP_CHECKS=build/checks/malva_attn_eco \
	  VIEW_CHECK_NAME=malva_tile_in_eco
	$(MAKE) eco-reset-sim
	$(MAKE) eco-bench

# worst setup and hold through the ECO's new cells, at SS and FF
ECO_PATHS_CELLS = u_collector.u_saturate.*
.PHONY: eco-paths
eco-paths:
	for corner in ss ff; do \
	  env LEVEL=malva_attn BUILD_DIR=$(ECO_BUILD) CHECK_DIR=build/checks/malva_attn_eco ECO_PATHS_CORNER=$$corner \
	    ECO_PATHS_CELLS='$(ECO_PATHS_CELLS)' sta -no_splash -exit scripts/eco_paths.tcl \
	    > $(ECO_BUILD)/eco_paths_$$corner.log 2>&1 || { tail -3 $(ECO_BUILD)/eco_paths_$$corner.log; exit 1; }; \
	  grep -E '^(eco paths|worst slack|Startpoint|Endpoint)|slack \(' $(ECO_BUILD)/eco_paths_$$corner.log; \
	done

# the east edge of the ECO'd top around the new cells, each drawn as a white box
ECO_CROP_BOX ?= 470 10 552.96 95
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/final.gds
	env GDS=$< PNG=$(ECO_BUILD)/eco_cells.png MARKS=$(ECO_BUILD)/eco_cells.txt BOX="$(ECO_CROP_BOX)" WIDTH=700 \
	  klayout -zz -r scripts/picture.py > $(ECO_BUILD)/eco_picture.log 2>&1 || { tail -5 $(ECO_BUILD)/eco_picture.log; exit 1; }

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
	$(call stamp,$(VIEW_INPUTS) flow/views.tcl $(SETTINGS) $(LAYOUT_HOOKS),$(VIEW_COMMAND) $*)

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
.PHONY: scan-sim flat-timing targets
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
FLAT_SPEF = build/checks/malva_attn/flat.spef
flat-spef: $(FLAT_SPEF)
$(FLAT_SPEF): build/malva_attn/final.spef $(TILE_DIR)/final.spef scripts/flat_spef.py
	mkdir -p $(@D)
	python3 scripts/flat_spef.py --top build/malva_attn/final.spef --block malva_tile=$(TILE_DIR)/final.spef --out $@.new
	mv $@.new $@

# the same, written as the instance u_attn of the view check's wrapper, with the port nets
# named as the wrapper's nets, so that the wire of each port net lands where the timer
# looks for it
CHIP_SPEF = build/checks/malva_attn/chip.spef
$(CHIP_SPEF): build/malva_attn/final.spef $(TILE_DIR)/final.spef scripts/flat_spef.py
	mkdir -p $(@D)
	python3 scripts/flat_spef.py --top build/malva_attn/final.spef --block malva_tile=$(TILE_DIR)/final.spef \
	  --instance u_attn --out $@.new
	mv $@.new $@

# each level's timing views against the same boundary timed flat, at each corner that the
# views are written for, one corner a session (scripts/view_check.tcl): the tile's views
# inside the top, and the top's views inside a chip-side wrapper
VIEW_CHECK_DIR = build/checks/view_check/$(LEVEL)
VIEW_CHECK_CORNERS = SS TT FF
VIEW_CHECK_LIB_DIR ?= $(BUILD)
VIEW_CHECK_CASES = $(VIEW_CHECK_CORNERS:%=view-check-%)
VIEW_CHECK_ENV = env VIEW_CHECK_BLOCK=$(LEVEL) VIEW_CHECK_TOP_BUILD=build/malva_attn \
  VIEW_CHECK_TOP_CHECKS=build/checks/malva_attn VIEW_CHECK_TILE_CHECKS=build/checks/malva_tile \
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
# The function checks of both levels run beside the flow. Each level's early sign-off,
# layout gate and equivalence follow its own flow, and the tile's part ends before the
# top's starts, because both write the tile's netlist.
CI = build/ci
.PHONY: ci ci-function-tile ci-function-attn ci-flow-tile ci-flow-attn ci-tile ci-attn
ci:
	$(MAKE) -j 4 ci-function-tile ci-function-attn ci-tile ci-attn

ci-function-tile:
	signoff run signoff/malva_tile.toml -j 2 --only lock,design,bench,coverage,mutants --out $(CI)/malva_tile-function

ci-function-attn:
	signoff run signoff/malva_attn.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI)/malva_attn-function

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

# sign-off of every level from its sources
# The top's run needs the tile's own verdict, so the tile's run goes beside the top's flow.
# The project's own checks go beside the top's run, and the target checks, which read
# both runs, come last. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-tile signoff-attn signoff-attn-flow signoff-own
signoff:
	$(MAKE) LEVEL=malva_tile finish views
	$(MAKE) -j 2 signoff-tile signoff-attn-flow
	$(MAKE) -j 2 signoff-attn signoff-own
	$(MAKE) targets

signoff-tile:
	signoff run signoff/malva_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-attn-flow:
	$(MAKE) LEVEL=malva_attn finish views

signoff-attn:
	signoff run signoff/malva_attn.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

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

# committed abstract and timing views of both levels
# The target writes the first line of each copy. The abstract's view session writes the
# same line in place of the tool's own, since the sign-off compares abstracts line for line
# and Liberty by its figures.
COMMITTED_VIEWS_FROM ?= build
.PHONY: committed-views
committed-views:
	mkdir -p views
	for level in malva_tile malva_attn; do \
	  from=$(COMMITTED_VIEWS_FROM)/$$level; \
	  { echo "# generated by make views for $$level, copied to views/ by make committed-views"; \
	    sed '1{/^#/d}' $$from/$$level.lef; } > views/$$level.lef.new || { rm views/$$level.lef.new; exit 1; }; \
	  mv views/$$level.lef.new views/$$level.lef; \
	  for corner in SS TT FF; do \
	    { echo "/* generated by make views for $$level at $$corner, copied to views/ by make committed-views */"; \
	      sed '1{/^\/\*/d}' $$from/$${level}_$$corner.lib; } > views/$${level}_$$corner.lib.new \
	      || { rm views/$${level}_$$corner.lib.new; exit 1; }; \
	    mv views/$${level}_$$corner.lib.new views/$${level}_$$corner.lib; \
	  done; \
	done
	@ls views

LEVEL ?= malva_tile
BUILD ?= build/$(LEVEL)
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
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  build/malva_tile/malva_tile_SS.lib
else
$(error LEVEL is malva_tile or malva_attn)
endif

SETTINGS = flow/settings/common.tcl flow/settings/$(LEVEL).tcl constraints/$(LEVEL).func.sdc
TIMED = /usr/bin/time -f '$(@F): %e s, %M kB' -a -o $(abspath $(BUILD))/times.txt

.PHONY: synth equiv floorplan place cts route check early clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/scan_swap.odb
place: $(BUILD)/scan_stitch.odb check
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb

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
STAGES = floorplan pdn scan_swap place scan_stitch cts route
$(BUILD)/floorplan.sum: $(BUILD)/synth.v
$(BUILD)/pdn.sum: $(BUILD)/floorplan.odb
$(BUILD)/scan_swap.sum: $(BUILD)/pdn.odb
$(BUILD)/place.sum: $(BUILD)/scan_swap.odb
$(BUILD)/scan_stitch.sum: $(BUILD)/place.odb
$(BUILD)/cts.sum: $(BUILD)/scan_stitch.odb
$(BUILD)/route.sum: $(BUILD)/cts.odb

$(STAGES:%=$(BUILD)/%.sum): $(BUILD)/%.sum: FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/$*.tcl $(SETTINGS) $(LAYOUT_HOOKS),$(LAYOUT_COMMAND))

$(BUILD)/placed.def: $(BUILD)/scan_stitch.odb

# floorplan and scan check on the placed layout
check: $(BUILD)/placed.def
	env LEVEL=$(LEVEL) BUILD_DIR=$(BUILD) CHECK_DEF=$< \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check.log 2>&1 \
	  || { grep -E '^(FAIL|chain|cells|SLVT)' $(BUILD)/check.log; exit 1; }
	@grep -E '^(cells|SLVT|chain|floorplan check)' $(BUILD)/check.log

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

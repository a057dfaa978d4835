# Jaluit-SRE build

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Threads for synthesis and every layout step
NUM_CORES := 8

include tools/tools.mk

BUILD := build/flow
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/jaluit_sre.v
RESULTS := $(BUILD)/results/asap7/jaluit_sre/base

RTL := rtl/sre_pkg.sv $(filter-out rtl/sre_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOW_SDC := constraints/flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
PIN_ORDER := flow/pin_order.txt

# Scan and slot scripts run as hooks of the floorplan and placement stages
SCAN_SCRIPTS := flow/scripts/scan_swap.tcl flow/scripts/slots.tcl flow/slot_plan.tcl
STITCH_SCRIPT := flow/scripts/scan_stitch.tcl
SPARE_SCRIPTS := flow/scripts/global_placed.tcl flow/scripts/spares.tcl flow/spare_plan.tcl
FLOORPLAN_INPUTS := flow/config.mk $(PIN_ORDER) $(SCAN_SCRIPTS) \
  $(addprefix flow/scripts/,floorplan.tcl pins.tcl macros.tcl taps.tcl pdn.tcl registers.tcl synthesized.tcl unit_cells.tcl fastroute.tcl)
PLACE_INPUTS := $(STITCH_SCRIPT) $(SPARE_SCRIPTS) flow/scripts/placed.tcl flow/scripts/picture.tcl flow/scripts/column_room.tcl \
  flow/scripts/vt_recovery.tcl flow/scripts/layout_legal.tcl
CTS_INPUTS := flow/scripts/clock_tree.tcl flow/scripts/post_cts.tcl flow/scripts/scan_reorder.tcl
ROUTE_INPUTS := flow/scripts/routed.tcl flow/scripts/detail_routed.tcl
FINAL_INPUTS := flow/scripts/final.tcl flow/scripts/eco.tcl flow/scripts/vt_recovery.tcl flow/scripts/extract.tcl
LAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*L_1x_220121a.lef) \
  $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)

# Extra settings for the layout flow, such as a hook left out in a trial
FLOW_ARGS ?=
FLOW_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARIABLES)
FLOW := $(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(BUILD) $(FLOW_ARGS)

.PHONY: synth floorplan place cts route final gds pin-order check-place clean-flow FORCE

synth: $(NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb $(BUILD)/place.png
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.def $(BUILD)/final.png
gds: $(RESULTS)/6_final.gds

# Record the inputs of a stage by content. The stamp changes only when the
# hashes do, so a stage reruns on changed content and never on dates alone.
define record_inputs
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo "settings: $(FLOW_ARGS)"; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; \
else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Pin order from the interface specification
pin-order:
	@python3 flow/make_pin_order.py doc/interface.rst $(PIN_ORDER).new
	@if cmp -s $(PIN_ORDER).new $(PIN_ORDER); then rm $(PIN_ORDER).new; \
	else mv $(PIN_ORDER).new $(PIN_ORDER); echo "pin-order: $(PIN_ORDER) updated"; fi

# Synthesis
$(STAMPS)/synth.inputs: FORCE
	$(call record_inputs,$@,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(STAMPS)/synth.inputs
	$(call run_synthesis,jaluit_sre,$(RTL),$(FLOW_SDC),$(SYNTH_DIR))

# Floorplan, macros, pins, taps, power grid, scan swap and slots
$(STAMPS)/floorplan.inputs: $(NETLIST) pin-order FORCE
	$(call record_inputs,$@,$(NETLIST) $(CONSTRAINTS) $(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.inputs
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/$(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

# Global placement, scan stitching and detailed placement
$(STAMPS)/place.inputs: $(RESULTS)/2_floorplan.odb FORCE
	$(call record_inputs,$@,$(STAMPS)/floorplan.inputs $(PLACE_INPUTS))

$(RESULTS)/3_place.odb: $(STAMPS)/place.inputs
	$(FLOW) do-place

$(BUILD)/place.png: $(RESULTS)/3_place.odb
	$(call draw_layout,$(RESULTS)/3_place.def,$(LAYOUT_LEFS),$@)

# The spare islands alone, with the macros, on the placed layout, which
# has no wires to hide them
.PHONY: spares-picture
spares-picture: $(BUILD)/spares.png

$(BUILD)/spares.png: export LAYOUT_ONLY := spare_*
$(BUILD)/spares.png: $(RESULTS)/3_place.odb
	$(call draw_layout,$(RESULTS)/3_place.def,$(LAYOUT_LEFS),$@)

# Clock tree, with timing repair at SS and FF
$(STAMPS)/cts.inputs: $(RESULTS)/3_place.odb FORCE
	$(call record_inputs,$@,$(STAMPS)/place.inputs $(CTS_INPUTS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.inputs
	$(FLOW) do-cts

# Global and detailed routing, antenna repair and fill cells
$(STAMPS)/route.inputs: $(RESULTS)/4_cts.odb FORCE
	$(call record_inputs,$@,$(STAMPS)/cts.inputs $(ROUTE_INPUTS))

$(RESULTS)/5_route.odb: $(STAMPS)/route.inputs
	rm -f $(BUILD)/reports/asap7/jaluit_sre/base/congestion*.rpt
	$(FLOW) do-route

# Parasitics of the routed layout for the last hold repair, extracted by
# the timer that sign-off runs, with the same rules and via resistance
ROUTE_SPEF := $(RESULTS)/5_route_rcx.spef
EXTRACT_ENV = EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_DEF=$(RESULTS)/5_route.def \
  EXTRACT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

$(ROUTE_SPEF): $(RESULTS)/5_route.odb flow/scripts/extract.tcl
	DEF_DB=$(RESULTS)/5_route.odb DEF_OUT=$(RESULTS)/5_route.def $(LAYOUT_DB_TOOL) -threads $(NUM_CORES) -exit scripts/write_def.tcl \
	  > $(RESULTS)/5_route_def.log 2>&1 || { tail -n 20 $(RESULTS)/5_route_def.log; exit 1; }
	set -o pipefail; $(EXTRACT_ENV) EXTRACT_SPEF=$@.partial $(OPENROAD) -no_splash -no_init -threads $(NUM_CORES) \
	  -exit flow/scripts/extract.tcl 2>&1 | grep -v '^\[INFO ODB' | tee $(RESULTS)/5_route_rcx.log
	mv $@.partial $@
	rm $(RESULTS)/5_route.def

# Final database, DEF, netlist and parasitics
$(STAMPS)/final.inputs: $(RESULTS)/5_route.odb $(ROUTE_SPEF) FORCE
	$(call record_inputs,$@,$(STAMPS)/route.inputs $(FINAL_INPUTS))

$(RESULTS)/6_final.def: $(STAMPS)/final.inputs
	$(FLOW) do-finish

$(BUILD)/final.png: $(RESULTS)/6_final.def
	$(call draw_layout,$<,$(LAYOUT_LEFS),$@)

# GDS, merged with the platform's cells and layer map
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

# Placement checks, which CI runs after the flow
include scripts/checks.mk

check-place: place
	$(MAKE) --no-print-directory checks

# Clock skew and insertion delay by group on the routed layout, one corner
# to a session, so that no corner's delays mix into another's
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS := $(addprefix $(LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib)
corner_libs = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_2*) $(wildcard $(LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*)) $(SRAM_LIBS)
FINAL_DEF ?= $(RESULTS)/6_final.def
FINAL_SPEF ?= $(RESULTS)/6_final.spef
CLOCK_CHECK_ENV = CHECK_LEFS="$(CHECK_LEFS)" CHECK_SDC=constraints/func.sdc \
  CHECK_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl OPENROAD=$(OPENROAD)

define clock_check
@mkdir -p $(CHECK_BUILD)
@set -o pipefail; $(CLOCK_CHECK_ENV) CHECK_CORNER=$(1) CHECK_LIBS="$(call corner_libs,$(1))" \
  CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
  $(OPENROAD) -no_splash -no_init -exit scripts/check_clock_tree.tcl 2>&1 \
  | grep -v -e '^\[INFO ODB' -e '^\[WARNING STA-1212' | tee $(CHECK_BUILD)/check_clock_tree_$(1).log
endef

.PHONY: check-clock test-check-clock signoff

check-clock:
	@failed=0; \
	$(MAKE) --no-print-directory check-clock-SS || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory check-clock-FF || failed=$$((failed + 1)); \
	echo "check-clock: $$failed of 2 corners failed"; [ $$failed -eq 0 ]

check-clock-SS:
	$(call clock_check,SS)

check-clock-FF:
	$(call clock_check,FF)

# The clock check must fail on a layout whose port registers are clocked late
test-check-clock:
	@$(CLOCK_CHECK_ENV) CHECK_CORNER=SS CHECK_LIBS="$(call corner_libs,SS)" CHECK_DEF=$(FINAL_DEF) \
	  CLOCK_TEST_WORK=$(CHECK_BUILD)/clock_bad tests/checks/clock_tree/run.sh

# Sign-off: rebuild to GDS, then run the sign-off command and the project's
# own checks on the routed layout, the reset and scan shift simulations among
# them, the clock check, and the SRAM path and shift link reports on the
# sign-off run's parasitics. Every step runs, and any failure fails.
SIGNOFF_ARGS ?= -j 4
SIGNOFF_STEPS := 4

signoff: $(RESULTS)/6_final.gds
	@failed=0; \
	echo "=== signoff: sign-off command"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	echo "=== signoff: layout checks and simulations on the routed layout"; \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(FINAL_DEF) || failed=$$((failed + 1)); \
	echo "=== signoff: clock skew and insertion delay"; \
	$(MAKE) --no-print-directory check-clock || failed=$$((failed + 1)); \
	echo "=== signoff: SRAM path classes and shift links on sign-off's extraction"; \
	{ $(MAKE) --no-print-directory report-sram-paths && \
	  for corner in SS TT FF; do \
	    $(MAKE) --no-print-directory report-shift-links SHIFT_CORNER=$$corner \
	      SHIFT_SPEF=$(SRAM_SIGNOFF_DIR)/parasitics/$$corner.spef || exit 1; \
	  done; } || failed=$$((failed + 1)); \
	echo "signoff: $$failed of $(SIGNOFF_STEPS) steps failed"; [ $$failed -eq 0 ]

# Metal-only ECO on the routed layout
include flow/eco/eco.mk

# Hand-off views of the routed layout
include scripts/views.mk

clean-flow:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/results $(BUILD)/reports $(BUILD)/logs $(BUILD)/objects $(BUILD)/place.png $(BUILD)/final.png

FORCE:

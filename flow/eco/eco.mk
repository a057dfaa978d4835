# Metal-only ECO

# The release whose routed layout the ECO changes, and the description of
# the change. The patched layout is the checkout's RTL, which carries the
# revision.
ECO_RELEASE ?= $(BUILD)
ECO_DESCRIPTION ?= flow/eco/revision_1/eco.tcl

ECO_BUILD := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_NETLIST := $(ECO_BUILD)/synth/jaluit_sre.v
ECO_RESULTS := $(ECO_BUILD)/flow/results/asap7/jaluit_sre/eco
ECO_REPORTS := $(ECO_BUILD)/flow/reports/asap7/jaluit_sre/eco
RELEASE_RESULTS := $(ECO_RELEASE)/results/asap7/jaluit_sre/base
RELEASE_FILES := 6_final.odb 6_final.sdc 6_final.def 6_final.gds slot_map.tsv slot_map_columns.tsv

# The ECO runs the flow's own fill, final report and GDS steps in a variant
# of its own. Its final report leaves out the release's hold repair and SLVT
# recovery, which would place and swap cells.
ECO_FLOW := $(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(ECO_BUILD)/flow FLOW_VARIANT=eco \
  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/eco/final_report.tcl

# Layout checks that a metal-only change can break, on the patched layout
# with the release's floorplan and slot map
ECO_CHECKS := check-floorplan check-slvt check-gating check-slots check-spares check-reset-xsim check-scan-shift \
  check-clock check-eco-paths check-mask-layers
ECO_CHECK_VARIABLES := CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_BUILD=$(ECO_BUILD)/checks \
  CHECK_FLOORPLAN_ODB=$(RELEASE_RESULTS)/2_floorplan.odb CHECK_SLOT_MAP=$(ECO_RESULTS)/slot_map.tsv \
  CHECK_SPARES_CHANGES=$(ECO_REPORTS)/5_eco_changes.txt \
  FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_SPEF=$(ECO_RESULTS)/6_final.spef

.PHONY: eco eco-layout eco-checks eco-apply test-eco test-eco-checks clean-eco check-eco-paths check-mask-layers eco-picture

eco: eco-layout
	$(MAKE) --no-print-directory eco-checks

eco-layout: $(ECO_NETLIST) $(ECO_RESULTS)/6_final.gds

# Synthesize the checkout's RTL
$(ECO_STAMPS)/synth.inputs: FORCE
	$(call record_inputs,$@,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.inputs
	$(call run_synthesis,jaluit_sre,$(RTL),$(FLOW_SDC),$(ECO_BUILD)/synth)

# Copy the released layout, which stays as it is
$(ECO_STAMPS)/release.inputs: FORCE
	$(call record_inputs,$@,$(addprefix $(RELEASE_RESULTS)/,$(RELEASE_FILES)))

$(ECO_RESULTS)/release.odb: $(ECO_STAMPS)/release.inputs
	mkdir -p $(ECO_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/release.sdc
	cp $(RELEASE_RESULTS)/6_final.def $(ECO_RESULTS)/release.def
	cp $(RELEASE_RESULTS)/6_final.gds $(ECO_RESULTS)/release.gds
	cp $(RELEASE_RESULTS)/slot_map.tsv $(RELEASE_RESULTS)/slot_map_columns.tsv $(ECO_RESULTS)/
	cp $(RELEASE_RESULTS)/6_final.odb $@

# Rewire the released layout and route the touched nets
$(ECO_STAMPS)/layout.inputs: $(ECO_RESULTS)/release.odb FORCE
	$(call record_inputs,$@,$(ECO_STAMPS)/release.inputs flow/eco/eco.tcl $(ECO_DESCRIPTION))

# Apply a description: $(1) description, $(2) flow folder whose results
# hold the release copy
define eco_layout
ECO_DESCRIPTION=$(CURDIR)/$(1) $(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(2) FLOW_VARIANT=eco \
  RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco run
endef

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/layout.inputs
	$(call eco_layout,$(ECO_DESCRIPTION),$(ECO_BUILD)/flow)

# Fill, final report with extraction, and GDS
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_route.odb flow/eco/final_report.tcl
	$(ECO_FLOW) do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-gds

# Every check runs, and any failure fails the group
eco-checks:
	@failed=0; for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARIABLES) || failed=$$((failed + 1)); done; \
	  echo "eco-checks: $$failed of $(words $(ECO_CHECKS)) failed"; [ $$failed -eq 0 ]

# The stage must stop on each bad description, before it routes
test-eco: $(ECO_RESULTS)/release.odb
	@ECO_MAKEFILE=$(firstword $(MAKEFILE_LIST)) ECO_RELEASE_COPY=$(ECO_RESULTS) ECO_TEST_WORK=$(ECO_BUILD)/bad \
	  tests/checks/eco/run.sh

eco-apply:
	$(call eco_layout,$(ECO_APPLY_DESCRIPTION),$(ECO_APPLY_WORK))

clean-eco:
	rm -rf $(ECO_BUILD)

# Parasitics of the patched layout, extracted as sign-off extracts them
ECO_SPEF := $(ECO_BUILD)/checks/eco_rcx.spef

# The check judges the layout as built, so the extraction is redone here
# when the DEF is newer, and never starts the flow
define eco_extract
@mkdir -p $(dir $(ECO_SPEF))
@test -s $(CHECK_DEF) || { echo "check_eco_paths: FAIL no $(CHECK_DEF)"; exit 1; }
@if [ ! -s $(ECO_SPEF) ] || [ $(CHECK_DEF) -nt $(ECO_SPEF) ] || [ flow/scripts/extract.tcl -nt $(ECO_SPEF) ]; then \
  echo "check_eco_paths: extracting $(CHECK_DEF)"; \
  set -o pipefail; EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_DEF=$(CHECK_DEF) EXTRACT_SPEF=$(ECO_SPEF).partial \
    EXTRACT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
    $(OPENROAD) -no_splash -no_init -threads $(NUM_CORES) -exit flow/scripts/extract.tcl 2>&1 \
    | grep -v '^\[INFO ODB' > $(dir $(ECO_SPEF))eco_rcx.log || { tail -n 20 $(dir $(ECO_SPEF))eco_rcx.log; exit 1; }; \
  mv $(ECO_SPEF).partial $(ECO_SPEF); fi
endef

# Time the new logic in both modes at SS, TT and FF, a session each, side
# by side
ECO_PATH_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(corner)_$(mode)))
ECO_PATH_DIR := $(ECO_BUILD)/checks/eco_paths
ECO_PATH_CONFIG ?= flow/config.mk
ECO_CHANGES_LIST ?= $(ECO_REPORTS)/5_eco_changes.txt

check-eco-paths:
	$(eco_extract)
	@mkdir -p $(ECO_PATH_DIR)
	@libs_SS="$(call corner_libs,SS)"; libs_TT="$(call corner_libs,TT)"; libs_FF="$(call corner_libs,FF)"; \
	for run in $(ECO_PATH_RUNS); do \
	  corner=$${run%_*}; mode=$${run#*_}; eval libs=\"\$$libs_$$corner\"; \
	  ( $(CHECK_ENV) CHECK_CONFIG=$(ECO_PATH_CONFIG) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=constraints/$$mode.sdc \
	    CHECK_LIBS="$$libs" CHECK_SPEF=$(ECO_SPEF) CHECK_ECO_CHANGES=$(ECO_CHANGES_LIST) \
	    CHECK_REPORT=$(ECO_PATH_DIR)/$$run.txt $(OPENROAD) -no_splash -no_init -exit scripts/check_eco_paths.tcl \
	    > $(ECO_PATH_DIR)/$$run.log 2>&1; echo $$? > $(ECO_PATH_DIR)/$$run.status ) & \
	done; wait
	@failed=0; for run in $(ECO_PATH_RUNS); do \
	  grep -E '^check_eco_paths: (PASS|FAIL)' $(ECO_PATH_DIR)/$$run.log | sed "s/^check_eco_paths:/check_eco_paths: $$run/"; \
	  [ "$$(cat $(ECO_PATH_DIR)/$$run.status 2> /dev/null)" = 0 ] || { failed=$$((failed + 1)); \
	    echo "check_eco_paths: $$run FAIL (see $(ECO_PATH_DIR)/$$run.log)"; }; done; \
	  echo "check_eco_paths: $$failed of $(words $(ECO_PATH_RUNS)) corner and mode runs failed"; [ $$failed -eq 0 ]

# Compare the patched GDS with the release's, layer by layer. Only metal and
# via layers may differ.
ECO_LAYER_TABLE := $(ECO_BUILD)/checks/mask_layers.tsv

check-mask-layers:
	@mkdir -p $(dir $(ECO_LAYER_TABLE))
	@set -o pipefail; $(LAYOUT_PYTHON) scripts/compare_gds_layers.py --base $(ECO_RESULTS)/release.gds \
	  --patched $(ECO_RESULTS)/6_final.gds --table $(ECO_LAYER_TABLE) 2>&1 | tee $(ECO_BUILD)/checks/mask_layers.log

# The checks of a patched layout must fail on bad inputs. They need the
# routed base and the patched layout, so they stand apart from CI.
test-eco-checks:
	@ECO_MAKEFILE=$(firstword $(MAKEFILE_LIST)) ECO_RESULTS_DIR=$(ECO_RESULTS) BASE_DEF=$(RELEASE_RESULTS)/6_final.def \
	  ECO_CHANGES=$(ECO_REPORTS)/5_eco_changes.txt LAYOUT_PYTHON=$(LAYOUT_PYTHON) ECO_LAYOUT_TEST_WORK=$(ECO_BUILD)/checks_bad \
	  tests/checks/eco_layout/run.sh

# Picture of the patched layout
eco-picture: $(ECO_BUILD)/final.png

$(ECO_BUILD)/final.png: $(ECO_RESULTS)/6_final.def
	$(call draw_layout,$<,$(LAYOUT_LEFS),$@)

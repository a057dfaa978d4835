# Metal-only ECO

# The release whose routed layout the ECO changes: this checkout's own
# base layout, or the flow folder of another build (ECO_RELEASE=FOLDER),
# which the ECO reads and never writes. The revision is a folder under
# flow/eco with the description (eco.tcl) and the change to the checkout's
# RTL (rtl.patch, made for the RTL that base_rtl.sha256 lists). The frozen
# design's RTL stays as it is: the patch is applied to a copy, which the
# ECO synthesizes.
ECO_RELEASE ?= $(BUILD)
ECO_REVISION ?= flow/eco/trial_metal_1
ECO_DESCRIPTION ?= $(ECO_REVISION)/eco.tcl

ECO_BUILD := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/jaluit_sre.v
ECO_RESULTS := $(ECO_BUILD)/flow/results/asap7/jaluit_sre/eco
ECO_REPORTS := $(ECO_BUILD)/flow/reports/asap7/jaluit_sre/eco
RELEASE_RESULTS := $(ECO_RELEASE)/results/asap7/jaluit_sre/base
RELEASE_FILES := 6_final.odb 6_final.sdc 6_final.def 6_final.gds slot_map.tsv slot_map_columns.tsv 2_floorplan.odb

# The checkout's own base layout is built first; another build's is taken
# as it stands
ECO_RELEASE_BUILT := $(if $(filter $(BUILD),$(ECO_RELEASE)),$(RESULTS)/6_final.gds)

# The ECO runs the flow's own fill, final report and GDS steps in a variant
# of its own. Its final report leaves out the release's hold repair and SLVT
# recovery, which would place and swap cells.
ECO_FLOW := $(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(ECO_BUILD)/flow FLOW_VARIANT=eco \
  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/eco/final_report.tcl

# Layout checks that a metal-only change can break, on the patched layout
# with the release's floorplan and slot map, and the reset simulation on
# the patched RTL copy
ECO_CHECKS := check-floorplan check-slvt check-gating check-slots check-spares check-reset-xsim check-scan-shift \
  check-clock check-eco-paths check-mask-layers
ECO_CHECK_VARIABLES := CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_BUILD=$(ECO_BUILD)/checks \
  CHECK_FLOORPLAN_ODB=$(ECO_RESULTS)/release_floorplan.odb CHECK_SLOT_MAP=$(ECO_RESULTS)/slot_map.tsv \
  CHECK_SPARES_CHANGES=$(ECO_REPORTS)/5_eco_changes.txt RESET_RTL_COPY=$(ECO_RTL_DIR) \
  FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_SPEF=$(ECO_RESULTS)/6_final.spef

.PHONY: eco eco-rtl eco-layout eco-checks eco-apply test-eco test-eco-checks clean-eco check-eco-paths check-mask-layers \
  eco-picture signoff-eco

eco: eco-layout
	$(MAKE) --no-print-directory eco-checks

eco-layout: $(ECO_NETLIST) $(ECO_RESULTS)/6_final.gds

# Copy the checkout's RTL, which must be the one that the patch was made
# for, and apply the revision's patch to the copy
eco-rtl: $(ECO_DESIGN)

$(ECO_STAMPS)/rtl.inputs: FORCE
	$(call record_inputs,$@,$(RTL) design.json $(ECO_REVISION)/rtl.patch $(ECO_REVISION)/base_rtl.sha256)

$(ECO_DESIGN): $(ECO_STAMPS)/rtl.inputs
	sha256sum --strict --quiet -c $(ECO_REVISION)/base_rtl.sha256
	test $$(ls rtl | wc -l) -eq $$(wc -l < $(ECO_REVISION)/base_rtl.sha256)
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_RTL_DIR)
	patch -d $(ECO_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO_REVISION)/rtl.patch
	python3 -c 'import json; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO_RTL_DIR)/" + name.removeprefix("rtl/") for name in design["files"]]; \
	  json.dump(design, open("$@", "w"), indent=2)'
	@echo "eco-rtl: $(ECO_REVISION)/rtl.patch applied to the copy in $(ECO_RTL_DIR)"

# Synthesize the patched RTL copy
$(ECO_STAMPS)/synth.inputs: $(ECO_DESIGN) FORCE
	$(call record_inputs,$@,$(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.inputs
	$(call run_synthesis,jaluit_sre,$(ECO_RTL),$(FLOW_SDC),$(ECO_BUILD)/synth)

# Copy the released layout, which stays as it is
$(ECO_STAMPS)/release.inputs: $(ECO_RELEASE_BUILT) FORCE
	$(call record_inputs,$@,$(addprefix $(RELEASE_RESULTS)/,$(RELEASE_FILES)))

$(ECO_RESULTS)/release.odb: $(ECO_STAMPS)/release.inputs
	mkdir -p $(ECO_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/release.sdc
	cp $(RELEASE_RESULTS)/6_final.def $(ECO_RESULTS)/release.def
	cp $(RELEASE_RESULTS)/6_final.gds $(ECO_RESULTS)/release.gds
	cp $(RELEASE_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/release_floorplan.odb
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

# The checks of a patched layout, and the copy of the patched RTL, must
# fail on bad inputs. They need the patched layout, so they stand apart
# from CI.
test-eco-checks:
	@ECO_MAKEFILE=$(firstword $(MAKEFILE_LIST)) ECO_RESULTS_DIR=$(ECO_RESULTS) ECO_REVISION_DIR=$(ECO_REVISION) \
	  ECO_CHANGES=$(ECO_REPORTS)/5_eco_changes.txt LAYOUT_PYTHON=$(LAYOUT_PYTHON) ECO_LAYOUT_TEST_WORK=$(ECO_BUILD)/checks_bad \
	  tests/checks/eco_layout/run.sh

# Sign-off of the patched layout: build the base layout (or take
# ECO_RELEASE's) and patch it, then run the sign-off command with the ECO's
# configuration and the checks of the patched layout, the reset and scan
# shift simulations and the timing of the new logic among them. Every step
# runs, and any failure fails.
SIGNOFF_ECO_CONFIG ?= signoff/jaluit_sre_eco_trial.toml
SIGNOFF_ECO_STEPS := 2

signoff-eco: $(ECO_NETLIST) $(ECO_RESULTS)/6_final.gds
	@failed=0; \
	echo "=== signoff-eco: sign-off command on the patched layout"; \
	signoff run $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	echo "=== signoff-eco: layout checks, simulations and timing of the new logic on the patched layout"; \
	$(MAKE) --no-print-directory eco-checks || failed=$$((failed + 1)); \
	echo "signoff-eco: $$failed of $(SIGNOFF_ECO_STEPS) steps failed"; [ $$failed -eq 0 ]

# Picture of the patched layout
eco-picture: $(ECO_BUILD)/final.png

$(ECO_BUILD)/final.png: $(ECO_RESULTS)/6_final.def
	$(call draw_layout,$<,$(LAYOUT_LEFS),$@)

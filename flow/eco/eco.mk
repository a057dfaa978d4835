# Metal-only ECO

# The released build folder, whose routed layout the ECO changes, and the
# case that holds the ECO description and any RTL patch
ECO_RELEASE ?= $(BUILD)
ECO_CASE ?= tests/cases/eco_trial

ECO_BUILD := build/eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCH := $(wildcard $(ECO_CASE)/rtl.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL))
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_NETLIST := $(ECO_BUILD)/synth/jaluit_sre.v
ECO_RESULTS := $(ECO_BUILD)/flow/results/asap7/jaluit_sre/eco
RELEASE_RESULTS := $(ECO_RELEASE)/results/asap7/jaluit_sre/base
RELEASE_FILES := 6_final.odb 6_final.sdc 6_final.def

# The ECO runs the flow's own fill, final report and GDS steps in a variant
# of its own. Its final report leaves out the release's hold repair and SLVT
# recovery, which would place and swap cells.
ECO_FLOW := $(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(ECO_BUILD)/flow FLOW_VARIANT=eco \
  PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/eco/final_report.tcl

# Layout checks that a metal-only change can break
ECO_CHECKS := check-floorplan check-slvt check-gating check-slots check-scan-shift check-clock
ECO_CHECK_VARIABLES := CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_BUILD=$(ECO_BUILD)/checks \
  CHECK_FLOORPLAN_ODB=$(RELEASE_RESULTS)/2_floorplan.odb CHECK_SLOT_MAP=$(RELEASE_RESULTS)/slot_map.tsv \
  FINAL_DEF=$(ECO_RESULTS)/6_final.def FINAL_SPEF=$(ECO_RESULTS)/6_final.spef

.PHONY: eco eco-checks eco-apply test-eco eco-signoff clean-eco

eco: $(ECO_NETLIST) $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco-checks

# Patch a copy of the RTL and describe the patched design
$(ECO_STAMPS)/rtl.inputs: FORCE
	$(call record_inputs,$@,$(RTL) design.json $(ECO_PATCH))

$(ECO_DESIGN): $(ECO_STAMPS)/rtl.inputs
	rm -rf $(ECO_BUILD)/rtl
	cp -r rtl $(ECO_BUILD)/rtl
	$(if $(ECO_PATCH),patch -d $(ECO_BUILD) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH))
	python3 -c 'import json; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO_BUILD)/" + name for name in design["files"]]; \
	  json.dump(design, open("$@", "w"), indent=2)'

# Synthesize the patched RTL
$(ECO_STAMPS)/synth.inputs: $(ECO_DESIGN) FORCE
	$(call record_inputs,$@,$(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.inputs
	$(call run_synthesis,jaluit_sre,$(ECO_RTL),$(FLOW_SDC),$(ECO_BUILD)/synth)

# Copy the released layout, which stays as it is
$(ECO_STAMPS)/release.inputs: FORCE
	$(call record_inputs,$@,$(addprefix $(RELEASE_RESULTS)/,$(RELEASE_FILES)))

$(ECO_RESULTS)/release.odb: $(ECO_STAMPS)/release.inputs
	mkdir -p $(ECO_RESULTS)
	cp $(RELEASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/release.sdc
	cp $(RELEASE_RESULTS)/6_final.def $(ECO_RESULTS)/release.def
	cp $(RELEASE_RESULTS)/6_final.odb $@

# Rewire the released layout and route the touched nets
$(ECO_STAMPS)/layout.inputs: $(ECO_RESULTS)/release.odb FORCE
	$(call record_inputs,$@,$(ECO_STAMPS)/release.inputs flow/eco/eco.tcl $(ECO_CASE)/eco.tcl)

# Apply a description: $(1) description, $(2) flow folder whose results
# hold the release copy
define eco_layout
ECO_DESCRIPTION=$(CURDIR)/$(1) $(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(2) FLOW_VARIANT=eco \
  RUN_SCRIPT=$(CURDIR)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=5_eco run
endef

$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/layout.inputs
	$(call eco_layout,$(ECO_CASE)/eco.tcl,$(ECO_BUILD)/flow)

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

eco-signoff: eco
	signoff run signoff/jaluit_sre_eco.toml $(SIGNOFF_ARGS)

clean-eco:
	rm -rf $(ECO_BUILD)

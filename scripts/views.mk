# Hand-off views

# Views of this checkout's routed layout, or of another run's results named
# by VIEWS_RESULTS (such as $(ECO_RESULTS) for a metal revision), which are
# read and never written. VIEWS_RUN names the run as runs/runs.csv does, and
# the manifest takes its commit from there.
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_RUN ?=
VIEWS_CORNERS ?= SS FF TT
VIEWS_MODES := func shift
VIEWS_THREADS ?= 1
VIEWS_DESIGN := jaluit_sre
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def
VIEWS_SPEF = $(VIEWS_WORK)/$(VIEWS_DESIGN)_rcx.spef
VIEWS_SLOT_PLANNED = $(VIEWS_RESULTS)/slot_map.tsv

ifeq ($(strip $(VIEWS_RUN)),)
VIEWS_RUN_NAME := this checkout's own run
VIEWS_COMMIT = $(shell git describe --always --dirty)
else
VIEWS_RUN_NAME := run $(VIEWS_RUN)
VIEWS_COMMIT = $(or $(shell awk -F, '$$1 == "$(VIEWS_RUN)" {print $$2}' runs/runs.csv),$(error runs/runs.csv has no run $(VIEWS_RUN)))
endif

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/,$(VIEWS_DESIGN).lef $(VIEWS_DESIGN)_lvs.v physical_cells.tsv)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(mode).sdc)
VIEWS_MODELS := early late
VIEWS_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner)_$(model).lib))
VIEWS_NETLIST := $(VIEWS_DIR)/$(VIEWS_DESIGN).v
VIEWS_COPIES := $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN).,gds spef)
VIEWS_SLOTS := $(VIEWS_DIR)/slot_map.tsv
VIEWS_SLOT_SCRIPTS := $(addprefix $(VIEWS_DIR)/slot_scripts/,slot_plan.tcl slots.tcl views_slot_map.tcl views_common.tcl)
VIEWS_ALL = $(VIEWS_LAYOUT) $(VIEWS_SDCS) $(VIEWS_TIMING) $(VIEWS_NETLIST) $(VIEWS_COPIES) $(VIEWS_SLOTS) $(VIEWS_SLOT_SCRIPTS)
VIEWS_INPUTS = $(VIEWS_DEF) $(VIEWS_SPEF) scripts/views_common.tcl

VIEWS_ENV = VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$(VIEWS_SPEF) \
  VIEWS_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl VIEWS_DESIGN=$(VIEWS_DESIGN) \
  VIEWS_OUT=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_RUN_NAME="$(VIEWS_RUN_NAME)"

# Run one view script: $(1) script, $(2) settings, $(3) log, $(4) views.
# The manifest goes first, so that it never lists a set of views that a
# failed build left mixed, and a script stopped by an error leaves no
# partial view behind.
define run_views
@mkdir -p $(VIEWS_WORK)
@rm -f $(VIEWS_DIR)/manifest.txt
@set -o pipefail; $(VIEWS_ENV) $(2) $(OPENROAD) -no_splash -no_init -threads $(VIEWS_THREADS) -exit scripts/$(1).tcl 2>&1 \
  | grep --line-buffered -v -e '^\[INFO ODB' -e '^\[WARNING STA-1212' | tee $(VIEWS_WORK)/$(3) \
  || { rm -f $(addsuffix .partial,$(4)); exit 1; }
endef

# Run one check script of the views: $(1) script, $(2) settings, $(3) log,
# $(4) table. It leaves the manifest alone, since it writes no view.
define run_views_check
@mkdir -p $(VIEWS_WORK)
@set -o pipefail; $(VIEWS_ENV) $(2) $(OPENROAD) -no_splash -no_init -threads $(VIEWS_THREADS) -exit scripts/$(1).tcl 2>&1 \
  | grep --line-buffered -v -e '^\[INFO ODB' -e '^\[WARNING STA-1212' | tee $(VIEWS_WORK)/$(3) \
  || { rm -f $(addsuffix .partial,$(4)); exit 1; }
endef

# Copy a view from the run: $(1) source, $(2) view
define copy_view
rm -f $(VIEWS_DIR)/manifest.txt; test -s $(1) || { echo "views: FAIL $(1) is missing or empty"; exit 1; }; \
  mkdir -p $(dir $(2)) && cp $(1) $(2).partial && mv $(2).partial $(2) && \
  echo "views: wrote $(2), $$(stat -c %s $(2)) bytes, copied from $(1)"
endef

.PHONY: views views-check test-views slot-map compare-views

views: $(VIEWS_DIR)/manifest.txt

# The manifest names the run, its commit and the parasitics, and gives the
# size and checksum of every view
$(VIEWS_DIR)/manifest.txt: $(VIEWS_ALL) scripts/views_manifest.py
	@python3 scripts/views_manifest.py --views $(VIEWS_DIR) --results $(VIEWS_RESULTS) \
	  --run "$(VIEWS_RUN_NAME)" --commit $(VIEWS_COMMIT) --checkout $$(git describe --always --dirty) \
	  --spef $(VIEWS_SPEF) --expect $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_ALL)) --out $@

# Abstract, LVS netlist and the list of physical cells, from the DEF alone
$(VIEWS_LAYOUT) &: $(VIEWS_DEF) scripts/views_common.tcl scripts/write_layout_views.tcl
	$(call run_views,write_layout_views,,layout.log,$(VIEWS_LAYOUT))

# Constraints of each mode, timed at SS for the port budgets' reference
# register
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.sdc: $(VIEWS_INPUTS) $(CONSTRAINTS) scripts/write_sdc_view.tcl
	$(call run_views,write_sdc_view,VIEWS_MODE=$* VIEWS_CORNER=SS VIEWS_SDC=constraints/$*.sdc VIEWS_LIBS="$(call corner_libs,SS)",sdc_$*.log,$@)

# Early and late timing models of one corner, in a session of their own,
# from the functional view
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%_early.lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_%_late.lib: $(VIEWS_INPUTS) $(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc scripts/write_timing_view.tcl
	$(call run_views,write_timing_view,VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_SDC=$(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc VIEWS_LIBS="$(call corner_libs,$*)",timing_$*.log,$(VIEWS_DIR)/$(VIEWS_DESIGN)_$*_early.lib $(VIEWS_DIR)/$(VIEWS_DESIGN)_$*_late.lib)

# The netlist that the parasitics were extracted from, checked against the
# DEF and the SPEF
$(VIEWS_NETLIST): $(VIEWS_RESULTS)/6_final.v $(VIEWS_DEF) $(VIEWS_SPEF) scripts/check_views_netlist.py
	@mkdir -p $(VIEWS_WORK)
	@set -o pipefail; python3 scripts/check_views_netlist.py --netlist $< --def $(VIEWS_DEF) \
	  --spef $(VIEWS_SPEF) | tee $(VIEWS_WORK)/netlist.log
	@$(call copy_view,$<,$@)

$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_RESULTS)/6_final.gds
	@$(call copy_view,$<,$@)

# Extract the routed layout as the last hold repair and sign-off do, so
# that the SPEF and the timing models agree with sign-off's timing. The
# flow's own extraction puts the port registers' clock 5 to 8 ps early.
$(VIEWS_SPEF): $(VIEWS_DEF) flow/scripts/extract.tcl
	@mkdir -p $(VIEWS_WORK)
	set -o pipefail; EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_DEF=$(VIEWS_DEF) EXTRACT_SPEF=$@.partial \
	  EXTRACT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(OPENROAD) -no_splash -no_init -threads $(VIEWS_THREADS) -exit flow/scripts/extract.tcl 2>&1 \
	  | grep -v '^\[INFO ODB' > $(VIEWS_WORK)/extract.log || { tail -n 20 $(VIEWS_WORK)/extract.log; exit 1; }
	mv $@.partial $@

$(VIEWS_DIR)/$(VIEWS_DESIGN).spef: $(VIEWS_SPEF)
	@$(call copy_view,$<,$@)

# Slot map of the routed layout, found by the RTL register names
slot-map: $(VIEWS_SLOTS)

$(VIEWS_SLOTS): $(VIEWS_DEF) $(VIEWS_SLOT_PLANNED) flow/slot_plan.tcl scripts/views_slot_map.tcl scripts/views_common.tcl
	$(call run_views,views_slot_map,VIEWS_SLOT_MAP=$@ VIEWS_SLOT_PLAN=flow/slot_plan.tcl VIEWS_SLOT_PLANNED=$(VIEWS_SLOT_PLANNED),slot_map.log,$@)

$(VIEWS_DIR)/slot_scripts/%.tcl: flow/%.tcl
	@$(call copy_view,$<,$@)

$(VIEWS_DIR)/slot_scripts/%.tcl: flow/scripts/%.tcl
	@$(call copy_view,$<,$@)

$(VIEWS_DIR)/slot_scripts/%.tcl: scripts/%.tcl
	@$(call copy_view,$<,$@)

# Compare the views with the layout: the abstract with the DEF and the pin
# order, each timing model with flat timing of the routed block at its
# corner, and each constraints view read back on the block
VIEWS_CHECK_INPUTS ?= in_valid in_sof in_cfg in_data[0] in_data[119] out_ready
VIEWS_CHECK_OUTPUTS ?= in_ready out_valid out_eol out_data[0] out_data[159]
VIEWS_CHECK_FLAT = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/check_flat_$(corner).tsv)
VIEWS_CHECK_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/check_sdc_$(mode).tsv)

views-check: $(VIEWS_DIR)/manifest.txt $(VIEWS_CHECK_FLAT) $(VIEWS_CHECK_SDC) scripts/check_views.py
	@set -o pipefail; python3 scripts/check_views.py --views $(VIEWS_DIR) --design $(VIEWS_DESIGN) \
	  --def $(VIEWS_DEF) --pin-order $(PIN_ORDER) --corners $(VIEWS_CORNERS) \
	  --flat $(VIEWS_CHECK_FLAT) --sdc-checks $(VIEWS_CHECK_SDC) --run "$(VIEWS_RUN_NAME)" --commit $(VIEWS_COMMIT) \
	  2>&1 | tee $(VIEWS_WORK)/views_check.txt

$(VIEWS_WORK)/check_flat_%.tsv: $(VIEWS_DIR)/$(VIEWS_DESIGN)_func.sdc $(VIEWS_INPUTS) scripts/check_views_timing.tcl
	$(call run_views_check,check_views_timing,VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_SDC=$< VIEWS_LIBS="$(call corner_libs,$*)" \
	  VIEWS_TABLE=$@ VIEWS_CHECK_INPUTS="$(VIEWS_CHECK_INPUTS)" VIEWS_CHECK_OUTPUTS="$(VIEWS_CHECK_OUTPUTS)",check_flat_$*.log,$@)

$(VIEWS_WORK)/check_sdc_%.tsv: $(VIEWS_DIR)/$(VIEWS_DESIGN)_%.sdc $(VIEWS_INPUTS) scripts/check_views_sdc.tcl
	$(call run_views_check,check_views_sdc,VIEWS_MODE=$* VIEWS_CORNER=SS VIEWS_SDC=$< VIEWS_LIBS="$(call corner_libs,SS)" VIEWS_TABLE=$@,check_sdc_$*.log,$@)

# The views must fail on a run without its DEF and on a corner without its
# sequential cells, and their check on views that differ from the layout
test-views:
	@VIEWS_MAKEFILE=$(firstword $(MAKEFILE_LIST)) VIEWS_RESULTS=$(VIEWS_RESULTS) LIB_DIR=$(LIB_DIR) \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_TEST_WORK=$(VIEWS_WORK)/bad \
	  VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_RUN_NAME="$(VIEWS_RUN_NAME)" VIEWS_COMMIT=$(VIEWS_COMMIT) \
	  VIEWS_PIN_ORDER=$(PIN_ORDER) tests/checks/views/run.sh

# Timing models of an earlier release's views (OLD_VIEWS) against another
# views folder (NEW_VIEWS, this checkout's views unless told another), by
# port group and corner: the largest change of any table value of each kind
# of arc, printed, and the whole table as TSV. Both folders are only read.
# COMPARE_VIEWS_MODEL picks the early or the late models, and the single
# model of release 1.3 and earlier stands for the late one.
OLD_VIEWS ?=
NEW_VIEWS ?= $(VIEWS_DIR)
COMPARE_VIEWS_CORNERS ?= SS TT FF
COMPARE_VIEWS_MODEL ?= late
COMPARE_VIEWS_TABLE ?= $(VIEWS_WORK)/compare_liberty.tsv

compare-views:
	@test -n "$(OLD_VIEWS)" || { echo "compare-views: FAIL name the earlier release's views folder in OLD_VIEWS"; exit 1; }
	@mkdir -p $(dir $(COMPARE_VIEWS_TABLE))
	@set -o pipefail; python3 scripts/compare_liberty.py --old $(OLD_VIEWS) --new $(NEW_VIEWS) \
	  --corners $(COMPARE_VIEWS_CORNERS) --model $(COMPARE_VIEWS_MODEL) --table $(COMPARE_VIEWS_TABLE) 2>&1 | tee $(basename $(COMPARE_VIEWS_TABLE)).txt

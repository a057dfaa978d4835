# Hand-off views

# Views of this checkout's routed run, or of another run's results named by
# VIEWS_RESULTS, which are read and never written
VIEWS_RESULTS ?= $(RESULTS)
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_CORNERS ?= SS FF TT
VIEWS_THREADS ?= 4
VIEWS_DESIGN := jaluit_sre
VIEWS_SDC := constraints/func.sdc
VIEWS_DEF = $(VIEWS_RESULTS)/6_final.def
VIEWS_SPEF = $(VIEWS_RESULTS)/6_final.spef

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN).,lef v sdc)
VIEWS_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).lib)
VIEWS_COPIES := $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN).,gds spef) $(VIEWS_DIR)/slot_map.tsv
VIEWS_INPUTS = $(VIEWS_DEF) $(wildcard $(VIEWS_SPEF)) $(CONSTRAINTS) scripts/views_common.tcl

VIEWS_ENV = VIEWS_LEFS="$(LAYOUT_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$(VIEWS_SPEF) \
  VIEWS_SDC=$(VIEWS_SDC) VIEWS_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl VIEWS_DESIGN=$(VIEWS_DESIGN) \
  VIEWS_OUT=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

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

# Copy a view from the run: $(1) source, $(2) view
define copy_view
rm -f $(VIEWS_DIR)/manifest.txt; test -s $(1) || { echo "views: FAIL $(1) is missing or empty"; exit 1; }; \
  mkdir -p $(dir $(2)) && cp $(1) $(2).partial && mv $(2).partial $(2) && \
  echo "views: wrote $(2), $$(stat -c %s $(2)) bytes, copied from $(1)"
endef

.PHONY: views test-views

views: $(VIEWS_LAYOUT) $(VIEWS_TIMING) $(VIEWS_COPIES)
	@{ echo "results     $(abspath $(VIEWS_RESULTS))"; \
	  echo "checkout    $$(git describe --always --dirty)"; \
	  if [ -e $(VIEWS_SPEF) ]; then echo "parasitics  $(VIEWS_SPEF)"; \
	  else echo "parasitics  none extracted, so the timing views use wires estimated from the placement"; fi; \
	  cd $(VIEWS_DIR) && for view in $(notdir $^); do \
	    if [ -e $$view ]; then printf '%-11s %12d  %s\n' view $$(stat -c %s $$view) $$view; \
	    else echo "missing     $$view"; fi; done; } > $(VIEWS_DIR)/manifest.txt
	@cat $(VIEWS_DIR)/manifest.txt

# Abstract, netlist and constraints, timed at SS for the port budgets'
# reference register
$(VIEWS_LAYOUT) &: $(VIEWS_INPUTS) scripts/write_layout_views.tcl
	$(call run_views,write_layout_views,VIEWS_LIBS="$(call corner_libs,SS)",layout.log,$(VIEWS_LAYOUT))

# Timing models, one corner to a session
$(VIEWS_DIR)/$(VIEWS_DESIGN)_%.lib: $(VIEWS_INPUTS) scripts/write_timing_view.tcl
	$(call run_views,write_timing_view,VIEWS_CORNER=$* VIEWS_LIBS="$(call corner_libs,$*)",timing_$*.log,$@)

$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_RESULTS)/6_final.gds
	@$(call copy_view,$<,$@)

$(VIEWS_DIR)/slot_map.tsv: $(VIEWS_RESULTS)/slot_map.tsv
	@$(call copy_view,$<,$@)

# Copy the run's SPEF where it has one. Extraction refuses a layout with
# shorts, and the timing views then estimate the wires.
$(VIEWS_DIR)/$(VIEWS_DESIGN).spef: $(VIEWS_DEF) $(wildcard $(VIEWS_SPEF))
	@if [ -e $(VIEWS_SPEF) ]; then $(call copy_view,$(VIEWS_SPEF),$@); \
	else rm -f $@; echo "views: NOTE no $(VIEWS_SPEF), so no SPEF is handed off"; fi

# The views must fail on a run without its DEF and on a corner without its
# sequential cells
test-views:
	@VIEWS_MAKEFILE=$(firstword $(MAKEFILE_LIST)) VIEWS_RESULTS=$(VIEWS_RESULTS) LIB_DIR=$(LIB_DIR) \
	  tests/checks/views/run.sh

# Project checks and CI steps

include tools/checks.mk

SIGNOFF_CONFIG := signoff/jaluit_sre.toml
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_BUILD := build/checks
CHECK_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(CHECK_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(CHECK_LEF_DIR)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(addprefix $(CHECK_LEF_DIR)/,fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)

# Checks read the placed DEF unless told another, such as the routed one
CHECK_DEF ?= $(RESULTS)/3_place.def
CHECK_FLOORPLAN_ODB ?= $(RESULTS)/2_floorplan.odb
CHECK_FLOORPLAN_DEF := $(CHECK_BUILD)/2_floorplan.def
CHECK_SLOT_MAP ?= $(RESULTS)/slot_map.tsv

# Spares that a metal revision took, from its list of changes, and the
# table of spares taken and left
CHECK_SPARES_CHANGES ?=
CHECK_SPARES_TABLE ?= $(CHECK_BUILD)/spares.tsv

# Failed items listed as open there by name do not fail the check targets
CHECK_PENDING ?= $(wildcard signoff/pending tb/pending)
CHECK_ENV := CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=flow/config.mk CHECK_PIN_ORDER=flow/pin_order.txt \
  CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN_DEF) CHECK_DEF=$(CHECK_DEF) CHECK_SLOT_MAP=$(CHECK_SLOT_MAP) \
  CHECK_SLOT_PLAN=flow/slot_plan.tcl CHECK_SPARE_PLAN=flow/spare_plan.tcl CHECK_WORK=$(CHECK_BUILD)/bad OPENROAD=$(OPENROAD) \
  CHECK_PENDING="$(CHECK_PENDING)" CHECK_SPARES_CHANGES=$(CHECK_SPARES_CHANGES) CHECK_SPARES_TABLE=$(CHECK_SPARES_TABLE)
CHECKS := check-floorplan check-slvt check-gating check-slots check-spares check-reset-xsim check-scan-shift

.PHONY: checks $(CHECKS) test-checks test-lanes test-idle-read-data test-revision-bench test-error-status-bench test-config-regs \
  ci ci-signoff ci-model ci-revision-bench ci-error-status-bench ci-flow ci-equivalence ci-early ci-checks ci-check-tests

# Write the floorplan as DEF. The checks judge the layout as built and never
# start the flow, so this has no prerequisite.
define floorplan_def
@mkdir -p $(CHECK_BUILD)
@test -f $(CHECK_FLOORPLAN_ODB) || { echo "checks: no $(CHECK_FLOORPLAN_ODB)"; exit 1; }
@DEF_DB=$(CHECK_FLOORPLAN_ODB) DEF_OUT=$(CHECK_FLOORPLAN_DEF) $(LAYOUT_DB_TOOL) -exit scripts/write_def.tcl \
  > $(CHECK_BUILD)/2_floorplan_def.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/2_floorplan_def.log; exit 1; }
endef

# Run one check and keep its log
define run_check
@mkdir -p $(CHECK_BUILD)
@set -o pipefail; $(CHECK_ENV) $(OPENROAD) -no_splash -no_init -exit scripts/$(1).tcl 2>&1 \
  | grep -v -e '^\[INFO ODB' | tee $(CHECK_BUILD)/$(1).log
endef

check-floorplan:
	$(floorplan_def)
	$(call run_check,check_floorplan)

check-slvt:
	$(call run_check,check_slvt)

check-gating:
	$(call run_check,check_gating)

check-slots:
	$(call run_check,check_slots)

check-spares:
	$(call run_check,check_spares)

# Every check runs, and any failure fails the group
checks:
	@failed=0; for check in $(CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); done; \
	  echo "checks: $$failed of $(words $(CHECKS)) failed"; [ $$failed -eq 0 ]

# Each check must fail on a layout damaged to break it
test-checks: test-lanes
	$(floorplan_def)
	@$(CHECK_ENV) CHECK_GOOD_LOGS=$(CHECK_BUILD) tests/checks/run.sh
	@LAYOUT_DB_TOOL=$(LAYOUT_DB_TOOL) LEGAL_DB=$(RESULTS)/3_place.odb tests/checks/layout_legal/run.sh
	@tests/checks/reset_xsim/run.sh
	@OPENROAD=$(OPENROAD) ROUTE_TEST_WORK=$(CHECK_BUILD)/route_stops tests/checks/route_stops/run.sh

# The top module must refuse to elaborate at LANES = 12 and elaborate at 8
test-lanes:
	@LANES_TEST_WORK=$(CHECK_BUILD)/lanes tests/checks/lanes/run.sh

# Four-state reset simulation of the RTL
check-reset-xsim:
	@mkdir -p build/simchecks
	@set -o pipefail; tclsh scripts/reset_xsim.tcl 2>&1 | tee build/simchecks/reset_xsim.log

# Scan shift through every chain, on the placed layout unless told another
SCAN_DEF ?= $(CHECK_DEF)
check-scan-shift:
	@mkdir -p build/simchecks
	@set -o pipefail; SCAN_LEFS="$(CHECK_LEFS)" SCAN_DEF=$(SCAN_DEF) \
	  $(OPENROAD) -no_splash -no_init -exit scripts/scan_shift_sim.tcl 2>&1 | grep -v '^\[INFO ODB' | tee build/simchecks/scan_shift_sim.log

# Scan links, unconstrained endpoints and scan_en in the shift mode, on the
# routed layout at one corner, with the flow's parasitics unless told
# another, such as a sign-off run's OUT/parasitics/CORNER.spef
SHIFT_CORNER ?= SS
SHIFT_DEF ?= $(RESULTS)/6_final.def
SHIFT_SPEF ?= $(RESULTS)/6_final.spef
SHIFT_SDC ?= constraints/shift.sdc
SHIFT_LOG ?= $(CHECK_BUILD)/shift_links_$(SHIFT_CORNER).log
SHIFT_ENV = CHECK_LEFS="$(CHECK_LEFS)" SHIFT_CORNER=$(SHIFT_CORNER) SHIFT_LIBS="$(call corner_libs,$(SHIFT_CORNER))" \
  SHIFT_DEF=$(SHIFT_DEF) SHIFT_SPEF=$(SHIFT_SPEF)

.PHONY: report-shift-links test-shift-links

report-shift-links:
	@mkdir -p $(dir $(SHIFT_LOG))
	@set -o pipefail; $(SHIFT_ENV) SHIFT_SDC=$(SHIFT_SDC) $(OPENROAD) -no_splash -no_init -exit scripts/report_shift_links.tcl 2>&1 \
	  | grep -v -e '^\[INFO ODB' -e '^\[WARNING STA-1212' | tee $(SHIFT_LOG)

# The report must fail on release 1.3's shift mode, which holds scan_en at 1
test-shift-links:
	@$(SHIFT_ENV) OPENROAD=$(OPENROAD) SHIFT_TEST_WORK=$(CHECK_BUILD)/shift_links tests/checks/shift_links/run.sh

# The REVISION bench must fail on a wrong expected value and on damaged RTL
test-revision-bench:
	@REVISION_TEST_WORK=build/bench/revision_bad tests/checks/revision/run.sh

# The ERROR_STATUS test and the register unit bench must fail on damaged RTL
test-error-status-bench:
	@ERROR_STATUS_TEST_WORK=build/bench/error_status_bad tests/checks/error_status/run.sh

# The register unit bench alone
test-config-regs:
	@tests/units/run_config_regs.sh

# The scan check's own bad-netlist tests, which take a few minutes
test-scan-shift:
	@SCAN_LEFS="$(CHECK_LEFS)" SCAN_DEF=$(CHECK_DEF) OPENROAD=$(OPENROAD) tests/checks/scan_shift/run.sh

# The idle read data bench of sign-off must fail on RTL that takes a match
# record a cycle late. It builds the testbench twice, so it stands apart
# from test-checks.
test-idle-read-data:
	@IDLE_TEST_WORK=$(CHECK_BUILD)/idle_read_data tests/checks/idle_read_data/run.sh

# CI steps, printed in this order. scripts/ci_steps.sh runs them side by
# side: a step that reads the placement starts once the flow has passed, and
# the checks' own tests follow the checks, whose logs of the good layout
# they reuse.
CI_STEPS := signoff model revision-bench error-status-bench flow equivalence early checks check-tests
CI_NEEDS := equivalence:flow early:flow checks:flow check-tests:flow
CI_AFTER := check-tests:checks

ci:
	@CI_MAKEFILE=$(firstword $(MAKEFILE_LIST)) CI_NEEDS="$(CI_NEEDS)" CI_AFTER="$(CI_AFTER)" \
	  scripts/ci_steps.sh $(CI_STEPS)

# Sign-off runs empty their folder first, so each CI run of it has its own.
# Cores are pinned so that the steps running at once share the machine: 7
# for sign-off beside the flow's 8, and 6 for the early run's corners.
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j 7 --out build/ci/signoff --only lock,design,bench,mutants,coverage

ci-model:
	python3 -m pytest -q tests/model
	python3 model/make_cases.py --check
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-pin-frame
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-ir-regions
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-compare-liberty
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-sram-paths

ci-revision-bench:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-revision-bench

ci-error-status-bench:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-error-status-bench

ci-flow:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) place

ci-equivalence:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j 6 --out build/ci/early --early $(RESULTS)/3_place.def

ci-checks:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks

ci-check-tests:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) test-checks

# Die, rows, pins and port cells of release 1.3, which sign-off's frozen
# check holds the layout to. The frame is written from run r22's routed DEF,
# or compared with it by pin-frame-check.
PIN_FRAME := signoff/frames/jaluit_sre_1.3.def
PIN_FRAME_DEF ?= build/release_1.3/6_final.def
PIN_FRAME_ARGS = --def $(PIN_FRAME_DEF) --release 1.3 --run "r22 at 8cfea4a" --out $(PIN_FRAME)

.PHONY: pin-frame pin-frame-check test-pin-frame

pin-frame:
	python3 scripts/write_pin_frame.py $(PIN_FRAME_ARGS)

pin-frame-check:
	python3 scripts/write_pin_frame.py $(PIN_FRAME_ARGS) --check

# The frame script must fail on a moved pin and on a cut DEF
test-pin-frame:
	@PIN_FRAME_TEST_WORK=$(CHECK_BUILD)/pin_frame tests/checks/pin_frame/run.sh

# Worst static IR drop by region (slot columns, SRAMs, south edge and the
# rest) from a sign-off run's drop files
IR_SIGNOFF_DIR ?= build/signoff/jaluit_sre
IR_DEF ?= $(RESULTS)/6_final.def
IR_COLUMNS ?= $(RESULTS)/slot_map_columns.tsv
IR_TABLE ?= $(CHECK_BUILD)/ir_regions.tsv

.PHONY: ir-regions test-ir-regions

ir-regions:
	@mkdir -p $(dir $(IR_TABLE))
	@python3 scripts/ir_regions.py --ir $(IR_SIGNOFF_DIR)/ir --def $(IR_DEF) --lef-dir $(CHECK_LEF_DIR) \
	  --columns $(IR_COLUMNS) --table $(IR_TABLE)

# The report must fail on a missing rail, a cut line and a region without
# points
test-ir-regions:
	@IR_LEF_DIR=$(CHECK_LEF_DIR) IR_REGIONS_TEST_WORK=$(CHECK_BUILD)/ir_regions tests/checks/ir_regions/run.sh

# Cells by unit, from the synthesized netlist and the routed layout unless
# told another
SIZE_DEF ?= $(RESULTS)/6_final.def
SIZE_REPORT ?= $(CHECK_BUILD)/size_by_unit.txt
SIZE_CAUSES ?= $(CHECK_BUILD)/size_by_cause.tsv
SIZE_ENV = SIZE_NETLIST=$(NETLIST) SIZE_DEF=$(SIZE_DEF) SIZE_LEFS="$(CHECK_LEFS)"

.PHONY: size-by-unit test-size-by-unit

# The report also gives the hold and repair buffers by cause and unit, in
# the report and as TSV in SIZE_CAUSES beside it
size-by-unit:
	@mkdir -p $(dir $(SIZE_REPORT)) $(dir $(SIZE_CAUSES))
	@python3 scripts/size_by_unit.py --netlist $(NETLIST) --def $(SIZE_DEF) --lef $(CHECK_LEFS) --out $(SIZE_REPORT) \
	  --causes $(SIZE_CAUSES)

# The report must fail on a missing, empty or cut DEF, and on a hold buffer
# whose cause it can't tell
test-size-by-unit:
	@$(SIZE_ENV) SIZE_WORK=$(CHECK_BUILD)/size_bad tests/checks/size_by_unit/run.sh

# Power by part of the block, from a sign-off run's own outputs
POWER_SIGNOFF_DIR ?= build/signoff/jaluit_sre
POWER_TABLE ?= $(CHECK_BUILD)/power_table.rst
POWER_WORK ?= $(CHECK_BUILD)/power_bad

.PHONY: power-table test-power-table

power-table:
	@python3 scripts/power_table.py $(POWER_SIGNOFF_DIR) --out $(POWER_TABLE)

# The table must fail on a cut, missing or inconsistent input of the run. It
# needs a whole sign-off run with its power folder, which CI's run lacks, so
# it stands apart from test-checks.
test-power-table:
	@POWER_SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) POWER_WORK=$(POWER_WORK) tests/checks/power_table/run.sh

# The comparison of two views folders' timing models (make compare-views)
# must fail on a missing corner, a missing pin, arc or table and an
# unparsable table, and give the changes that its small cases were written
# with. It needs no layout.
.PHONY: test-compare-liberty

test-compare-liberty:
	@COMPARE_LIBERTY_TEST_WORK=$(CHECK_BUILD)/compare_liberty tests/checks/compare_liberty/run.sh

# Worst slack of each SRAM path class and master, setup at SS and hold at
# FF, on the parasitics that a sign-off run extracted
SRAM_SIGNOFF_DIR ?= build/signoff/jaluit_sre
SRAM_DEF ?= $(RESULTS)/6_final.def
SRAM_SDC ?= constraints/func.sdc
SRAM_MASTERS ?= fakeram_256x128 fakeram_256x64 fakeregfile_128x64
SRAM_PATHS_DIR ?= $(CHECK_BUILD)/sram_paths
SRAM_CORNERS ?= SS FF
sram_check = $(or $(if $(filter SS,$(1)),setup),$(if $(filter FF,$(1)),hold),$(error no SRAM path check for the corner $(1)))

.PHONY: report-sram-paths test-sram-paths

report-sram-paths: $(addprefix report-sram-paths-,$(SRAM_CORNERS))

report-sram-paths-%:
	@mkdir -p $(SRAM_PATHS_DIR)
	@set -o pipefail; REPORT_CORNER=$* REPORT_CHECK=$(call sram_check,$*) REPORT_MASTERS="$(SRAM_MASTERS)" \
	  REPORT_LIBS="$(call corner_libs,$*)" REPORT_LEFS="$(CHECK_LEFS)" REPORT_DEF=$(SRAM_DEF) REPORT_SDC=$(SRAM_SDC) \
	  REPORT_SPEF=$(SRAM_SIGNOFF_DIR)/parasitics/$*.spef REPORT_TABLE=$(SRAM_PATHS_DIR)/sram_paths_$*.tsv \
	  $(OPENROAD) -no_splash -no_init -exit scripts/report_sram_paths.tcl 2>&1 \
	  | grep -v -e '^\[INFO ODB' -e '^\[WARNING STA-1212' | tee $(SRAM_PATHS_DIR)/sram_paths_$*.log

# The SRAM scales must come from the kit as the constraints give them, the
# generator must fail on a missing library, cell or arc, and the path
# report on a master that does not exist and on a class without a path
test-sram-paths:
	@SRAM_TEST_WORK=$(CHECK_BUILD)/sram_bad SRAM_TEST_LIBS="$(call corner_libs,SS)" OPENROAD=$(OPENROAD) \
	  tests/checks/sram_paths/run.sh

# Equivalence of the placed netlist with the RTL, by eqcheck

EQCHECK := eqcheck
EQ_BUILD := build/equivalence
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))) \
  $(addprefix $(EQ_LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib)
EQ_COMMA := ,
EQ_SPACE := $(subst ,, )
EQ_LIB_LIST := $(subst $(EQ_SPACE),$(EQ_COMMA)$(EQ_SPACE),$(strip $(patsubst %,'%',$(EQ_LIBS))))
EQ_DB ?= $(RESULTS)/3_place.odb
EQ_WALL_S ?= 1500
EQ_STAGES = $(if $(wildcard $(SYNTH_DIR)/stages),$(SYNTH_DIR)/stages,$(EQ_BUILD)/synth/stages)

.PHONY: equivalence equivalence-stages

# gatesyn's stages guide eqcheck's search. Where the flow's synthesis kept
# none, the same script runs again with -stages; gatesyn gives the same
# netlist byte for byte, which is compared before the stages are used.
equivalence-stages:
	mkdir -p $(EQ_BUILD)/synth
	sed 's/^synthesize /synthesize -stages $$output\/stages /' tools/synth.tcl > $(EQ_BUILD)/synth/synth.tcl
	grep -q '^synthesize -stages ' $(EQ_BUILD)/synth/synth.tcl
	SYNTH_TOP=jaluit_sre SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUTPUT=$(EQ_BUILD)/synth \
	  SYNTH_THREADS=$(NUM_CORES) SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  SYNTH_MACROS="fakeram_256x128 fakeram_256x64 fakeregfile_128x64" \
	  $(GATESYN) $(EQ_BUILD)/synth/synth.tcl > $(EQ_BUILD)/synth/run.log 2>&1 \
	  || { tail -n 20 $(EQ_BUILD)/synth/run.log; exit 1; }
	cmp $(EQ_BUILD)/synth/jaluit_sre.v $(SYNTH_DIR)/jaluit_sre.v

# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real build folder with its inputs one folder below. The scan
# outputs leave both designs, and scan_en is held at 0.
equivalence: $(EQ_DB)
	rm -rf $(EQ_BUILD)
	mkdir -p $(EQ_BUILD)/in
	EQ_DB=$(EQ_DB) EQ_NETLIST=$(EQ_BUILD)/in/placed.v $(LAYPNR) -exit tools/eqcheck_netlist.tcl > $(EQ_BUILD)/netlist.log 2>&1 \
	  || { tail -n 20 $(EQ_BUILD)/netlist.log; exit 1; }
	python3 tools/remove_ports.py $(EQ_BUILD)/in/placed.v $(EQ_BUILD)/in/candidate.v scan_out
	@if [ ! -d $(SYNTH_DIR)/stages ]; then $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) equivalence-stages; fi
	$(GATESYN) ref --top jaluit_sre $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_BUILD)/in/findings.txt -o $(EQ_BUILD)/in/reference.v $(RTL) > $(EQ_BUILD)/reference.log 2>&1 \
	  || { tail -n 20 $(EQ_BUILD)/reference.log; exit 1; }
	@grep -E "^(x|z|undriven|full_case|parallel_case|latch|stop) " $(EQ_BUILD)/in/findings.txt || true
	golden_x=free; hints="[]"; \
	if grep -qE "^(x|undriven|full_case|parallel_case) " $(EQ_BUILD)/in/findings.txt; then \
	  golden_x=dont_care; echo "equivalence: the reference holds x, so an x there may take any value, as in the RTL check of sign-off"; fi; \
	if [ -d $(EQ_STAGES) ]; then cp -r $(EQ_STAGES) $(EQ_BUILD)/in/stages; hints="['in/stages']"; fi; \
	sed -e "s|@LIBS@|$(EQ_LIB_LIST)|" -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(NUM_CORES)|" \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@HINTS@|$$hints|" tools/eqcheck_job.yaml.in > $(EQ_BUILD)/job.yaml
	folder=$$(readlink -f $(EQ_BUILD)); cd $$folder && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict|difference" $$folder/run.log | tail -n 5; \
	  echo "equivalence: eqcheck exit $$status on $(EQ_DB)"; exit $$status

# Tools of the build

# Synthesis by gatesyn, layout by laypnr in the ORFS flow, pictures and the
# routed layout's parasitics for the last hold repair by OpenROAD, which
# reads the DEF that laypnr writes, and ImageMagick
GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
OPENROAD := openroad
IMAGEMAGICK := convert

# The tree builder bounds the tree's own skew only when told, and otherwise
# spends skew on timing
FLOW_TOOL_VARIABLES := OPENROAD_EXE=$(LAYPNR) CLOCK_TREE_OPTIONS="-max_skew 20"

# Synthesize: $(1) top, $(2) RTL files, $(3) SDC, $(4) output folder
define run_synthesis
mkdir -p $(4)
SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUTPUT=$(4) \
SYNTH_THREADS=$(NUM_CORES) SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
SYNTH_MACROS="fakeram_256x128 fakeram_256x64 fakeregfile_128x64" \
$(GATESYN) --run-record $(4)/run.json tools/synth.tcl 2>&1 | tee $(4)/synth.log; \
test $${PIPESTATUS[0]} -eq 0
endef

# Draw a layout: $(1) DEF, $(2) LEF files, $(3) PNG. OpenROAD leaves out
# cells under a pixel, so the layout is drawn large and then reduced.
define draw_layout
QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(1) LAYOUT_LEFS="$(2)" LAYOUT_PNG=$(3).full.png \
$(OPENROAD) -exit -no_splash flow/scripts/picture.tcl
$(IMAGEMAGICK) $(3).full.png -resize 800x -colors 32 PNG8:$(3)
rm $(3).full.png
endef

# Tools of the project checks

# The layout databases are in the layout tool's own format, so DEF for the
# checks is written by that tool
LAYOUT_DB_TOOL := $(LAYPNR)

include tools/eqcheck.mk

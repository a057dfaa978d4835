# ECO final report settings

# Give M8 and M9 the resistance of the extraction rules, as the release's
# final report does, and nothing else
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

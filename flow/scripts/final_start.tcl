# The platform gives m8 and m9 no resistance, which stops the drop analysis of the
# final report. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

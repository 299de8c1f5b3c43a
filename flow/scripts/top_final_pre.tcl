# M8 and M9 resistance for the final drop analysis, from the extraction
# rules at minimum width (the platform gives them none)
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3

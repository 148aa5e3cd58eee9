# M8 and M9 carry only the supply mesh, and the platform gives them no
# resistance, which stops the drop analysis (PSM-0021). We take the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

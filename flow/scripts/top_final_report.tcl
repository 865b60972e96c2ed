# nmp_top final report preparation

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the drop analysis of a
# grid that is fed on M9. The values are the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

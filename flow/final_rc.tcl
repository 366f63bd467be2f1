# Supply mesh resistance for the drop analysis

# The platform's RC table stops at M7, and the drop analysis refuses a grid with M8 and M9 straps of
# zero resistance. The values are those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

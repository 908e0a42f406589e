# Before the final report: resistance of the power mesh's top layers
# The platform's layer values stop at M7, and without M8 and M9 the drop
# analysis stops. These values per micron follow the kit's extraction rules;
# no signal wire runs on either layer, so the capacitance is only a
# placeholder copied from M7.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01

# plaster_acl final report setup

# Give M8 and M9 the resistance of the extraction rules. The platform leaves
# them at zero, and with the grid above M6 the supply analysis of the final
# report stops on them (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

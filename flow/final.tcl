# Final report settings

# Give M8 and M9 the resistance of the extraction rules, since the platform leaves them out and the drop
# analysis of the grid stops without it (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

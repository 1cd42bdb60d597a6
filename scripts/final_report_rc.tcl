# Resistance of the top level's power layers for the final report

# The top's supply mesh runs on M8 and M9, which the platform's wire table leaves without resistance, and
# the final report's drop analysis then stops (PSM-0021). The values are the ones that the sign-off
# tool's notes give for the two layers (signoff help closing, section asap7 at 20,000 cells and more).
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Resistance of M8 and M9

# The platform gives M8 and M9 no resistance, which grid analysis needs.
# Take M7's 0.401 ohm a square, as sign-off does for both, at their
# 0.04 um minimum width, so that the flow's own drop analysis reads the
# grid as sign-off will.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2

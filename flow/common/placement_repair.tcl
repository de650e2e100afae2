# Setup repair on a placement

# Repair setup on every failing end, not the worst alone, since the stock
# placement stage repairs only slew and load. Keep 20 ps in hand for the
# clock tree and the routes, so that repair does not spend the last of the
# slack on area.
repair_timing -setup -setup_margin 20 -repair_tns 100

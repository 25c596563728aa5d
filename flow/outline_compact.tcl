# Compact outline settings

# Floorplan
set start_utilization 0.60
set macro_halo 1.08
set west_strip 15.12
set macro_channel 20.0

# Power grid
# The gaps between macro rows hold a single strap each, ground in the lower and
# power in the upper, which still ties every M9 pair of both nets together
set m8_straps single

# Placement
set place_density 0.70

# Constraints views
# Shift port budgets against ungated reference registers, so that a plain
# OpenSTA session times them
set shift_view_ungated_reference 1

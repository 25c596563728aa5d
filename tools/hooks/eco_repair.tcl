# Price of area in the ECO's setup repair

# At the default price the repair stops after a few sizes, though the ECO's
# cells are a few dozen in a core with room, so area counts for little.
set_opt_config -area_per_period 20

# LAYOUT TOOL PRICES
# laypnr's repairs weigh area against period, and at its default price the tree stage stopped
# 2.3 ps short with half the core free (RSZ-9933 in run 45). The core has room, so a percent of
# the period is priced at ten percent of area, as the tool suggests for such a core.
set_opt_config -area_per_period 10

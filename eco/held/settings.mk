# HOLD
# The flat check refers input budgets to the flat mean clock, 11.1 ps before
# the top's own mean at FF on the released layout, so every touched path
# keeps at least 12 ps of hold at the top.
ECO_HOLD_MARGIN := 12

# rtl/crq_ingress.sv: +test=starve +seed=12 must fail with "over the bound of 46"
# The arbiter never leaves a relief slot, as before the relief was added, so a clear waits while the sweep marks the busy macros.
s/assign next_relief = slot\[4:3\] == 2'd3 && clear_relief;/assign next_relief = 1'b0;/

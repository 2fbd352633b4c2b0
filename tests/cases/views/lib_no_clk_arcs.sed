# Every arc of the core clock is moved to the ring clock
# Fails with: Liberty: no setup arc from clk
s/related_pin : "clk"/related_pin : "ring_clk"/

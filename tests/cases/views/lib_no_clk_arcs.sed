# Every arc of the core clock is moved to the ring clock
s/related_pin : "clk"/related_pin : "ring_clk"/

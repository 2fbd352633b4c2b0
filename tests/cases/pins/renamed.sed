# ring_clk under another name, so A0's ring_clk is missing
s/^\( *- \)ring_clk + NET ring_clk + DIRECTION/\1ring_clock + NET ring_clock + DIRECTION/

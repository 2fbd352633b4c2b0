# The core clock is written with another period
# Fails with: clock clk: 'period 1200.000
s/^\(create_clock -name clk -period \)[0-9.]*/\11200.0000/

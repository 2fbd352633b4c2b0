# The core clock's period is left as a variable
# Fails with: a variable in 'create_clock -name clk
s/^\(create_clock -name clk -period \)[0-9.]*/\1$core_period/

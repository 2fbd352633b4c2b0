# The first port budget of the core clock still calls the sign-off command's SDC procedures for its reference register
# Fails with: a path or a sourced script in
0,/-clock \[get_clocks {clk}\] \(-m[axin]* -add_delay\) -reference_pin \[get_pins {[^}]*}\]/s//{*}[at_mean_arrival clk] \1/

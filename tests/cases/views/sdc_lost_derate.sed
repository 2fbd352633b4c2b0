# The late derate is lost
# Fails with: setup slack clk:
/^set_timing_derate -late /d

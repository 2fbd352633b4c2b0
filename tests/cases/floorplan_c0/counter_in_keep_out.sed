# A counter flop placed in the keep-out
# Fails with: FAIL keep-out-empty
/^    - u_regs\.u_level_counters\.level0_count\\\[0\\\]\$_DFFE_PP_ /s/( -\?[0-9]* -\?[0-9]* )/( 60048 46170 )/

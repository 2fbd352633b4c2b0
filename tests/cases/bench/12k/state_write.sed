# build/12k/source/rtl/crq_state_pipe.sv: +test=stalls +seed=3 +revision=B0 +queues=12288 must fail with "which keeps its level"
# Every operation writes its state word back, whether or not it changes it.
s/p3_write <= level_change || profile_change || lane_sweep_mark != 8'd0;/p3_write <= level_change || profile_change || 1'b1;/

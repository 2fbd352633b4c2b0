# rtl/crq_sweep.sv: +test=epochs +seed=8 must fail with "a second wrap"
# The sweep steps from each word to the one 129 further on, so one pass lists the queues in many runs.
s/sweep_address <= sweep_address + 11'd1;/sweep_address <= (sweep_address ^ 11'h080) + 11'd1;/

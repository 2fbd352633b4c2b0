# rtl/crq_sweep.sv: +test=epochs +seed=8 must fail with "sweep marks after a core reset"
# A core reset starts the sweep at word 1, so word 0 waits for the end of the pass.
s/sweep_address <= 11'd0;/sweep_address <= 11'd1;/

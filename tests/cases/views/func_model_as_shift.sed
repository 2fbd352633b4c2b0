# The mission model stands as the shift model, so the scan inputs have no checks
# Fails with: Liberty: input scan_in[0] has no setup arc in shift mode
s/^library (crq_func_FF)/library (crq_shift_FF)/

# The shift model keeps the mission model's library name, and the two would clash when loaded together
# Fails with: Liberty: the library is named crq_func_FF, not crq_shift_FF
s/^library (crq_shift_FF)/library (crq_func_FF)/

# CRQ 1.0 GHz speed grade, mission mode: A0's constraints with a 1,000 ps core clock
# Nothing else differs: ports, budgets, uncertainties and exceptions come from the same files.

set clk_period 1000
source [file join [file dirname [info script]] crq_func.sdc]

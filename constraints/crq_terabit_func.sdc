# CRQ terabit grade, mission mode: A0's constraints with an 888 ps core clock
# Nothing else differs: ports, budgets, uncertainties and exceptions come from the same files.

set clk_period 888
source [file join [file dirname [info script]] crq_func.sdc]

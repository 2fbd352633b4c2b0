# Bit 0 of LEVEL0_COUNT loads the complement of its next value, so the count starts at 1 after reset
/AND2x2_ASAP7_75t_R \\u_regs\.u_level_counters\._1267_ /s/AND2x2_ASAP7_75t_R/NAND2x1_ASAP7_75t_R/

# The counters' address decode loses its inverter, so every register access outside the counters is taken as theirs
/^ INVx1_ASAP7_75t_R \\u_regs\.u_level_counters\._1006_ /s/INVx1_ASAP7_75t_R/BUFx2_ASAP7_75t_R/

# A write to a counter takes its status from register_read, so it is answered as an unknown address
/u_level_counters\._1008_ /,/\.Y(/s/\.A1(\\u_regs\.u_level_counters\.tap_register_write )/.A1(\\u_regs.u_level_counters.tap_register_read )/

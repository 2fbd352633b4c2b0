# a gate of change 2 whose output net belongs to no change
s/\\eco2\.read_flag /\\read_flag_spare /g

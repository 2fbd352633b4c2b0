# One spare flop takes its scan enable from an input that stays low, so it loads its data pin
/\\g_spare\[1\]\.u_spare\.g_pair\[1\]\.u_flop /,/;/s/\.SE([^)]*)/.SE(ring_in_valid)/

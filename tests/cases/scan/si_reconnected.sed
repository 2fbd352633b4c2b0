# One spare flop takes its scan input from scan_en, which cuts its chain in two
/\\g_spare\[0\]\.u_spare\.g_pair\[0\]\.u_flop /,/;/s/\.SI([^)]*)/.SI(scan_en)/

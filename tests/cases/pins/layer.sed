# upd_valid on M3 instead of M4
/^ *- upd_valid + NET upd_valid + DIRECTION/,/;$/ s/LAYER M4 /LAYER M3 /

# epoch_tick ten times as far along the north edge
/^ *- epoch_tick + NET epoch_tick + DIRECTION/,/;$/ s/FIXED ( \([0-9]*\) /FIXED ( \10 /

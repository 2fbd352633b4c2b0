# Half of the spare modules lose their names, so the counters' cells leave too small a share of spares
# Fails with: FAIL spare-share
s/g_spare\\\[\([0-4]\?[0-9]\)\\\]/g_extra\\[\1\\]/g

# The die grows by one row and 16 sites, past the slot's 162.5 x 125.0 um
# Fails with: larger than the slot
s/^DIEAREA ( 0 0 ) ( 162162 124740 ) ;/DIEAREA ( 0 0 ) ( 163026 125010 ) ;/

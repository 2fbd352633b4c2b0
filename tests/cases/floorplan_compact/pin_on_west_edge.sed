# cell_ready moves from the east edge to the west edge
# Fails with: FAIL pin-sides
/^    - cell_ready + NET/,/FIXED/ s/FIXED ( 162066 /FIXED ( 96 /

# cell_ready moves from the east edge to the west edge
# Fails with: FAIL pin-sides
/^    - cell_ready + NET/,/FIXED/ s/FIXED ( 168060 /FIXED ( 96 /

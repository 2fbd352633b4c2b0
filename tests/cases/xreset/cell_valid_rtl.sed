# cell_valid is never cleared, neither by the reset nor after a cell. The RTL simulation takes
# the else branch of an unknown condition, so a flop must lose every clear before it stays unknown.
/cell_valid <= 1'b0;/d

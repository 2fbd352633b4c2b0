# The abstract loses one output port
# Fails with: LEF: no pin cell_valid
/^  PIN cell_valid$/,/^  END cell_valid$/d

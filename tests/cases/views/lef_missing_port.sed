# The abstract loses one output port
/^  PIN cell_valid$/,/^  END cell_valid$/d

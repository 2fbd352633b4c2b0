# One pin of the abstract has a name that the layout's labels lack
# Fails with: LEF pin cell_valid_q has no label in the GDS
s/^  PIN cell_valid$/  PIN cell_valid_q/
s/^  END cell_valid$/  END cell_valid_q/

# The abstract loses its ground pin
# Fails with: LEF: no ground pin with shapes
/^  PIN VSS$/,/^  END VSS$/d

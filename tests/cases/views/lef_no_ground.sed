# The abstract loses its ground pin
/^  PIN VSS$/,/^  END VSS$/d

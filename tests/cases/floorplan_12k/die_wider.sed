# The die grows by 8.1 um in width, off the 1.3 ratio and below 48% utilization
# Fails with: FAIL outline
s/^DIEAREA ( 0 0 ) ( 168156 129330 ) ;/DIEAREA ( 0 0 ) ( 176256 129330 ) ;/

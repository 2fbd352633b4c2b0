# The abstract blocks M2 over the whole die again, keep-out included
# Fails with: LEF: an obstruction on M2 reaches into the keep-out
/^    LAYER M2 ;$/a\
     RECT  0.000 0.000 181.116 139.320 ;

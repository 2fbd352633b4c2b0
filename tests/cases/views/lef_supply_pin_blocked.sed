# The abstract blocks M9 over the whole die, the supply pins at the strap ends included
# Fails with: supply pin shapes lie under obstructions
/^  OBS$/,/^  END$/{
/^    LAYER M9 ;$/a\
     RECT  0.000 0.000 181.116 139.320 ;
}

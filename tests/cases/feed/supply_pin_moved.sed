# The first feed point of VDD moves up by 10 um
/^    - VDD + NET VDD /,/+ FIXED/s/+ FIXED ( \(-\?[0-9]*\) \(-\?[0-9]*\) )/+ FIXED ( \1 1\2 )/

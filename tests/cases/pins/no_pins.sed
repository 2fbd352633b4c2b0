# the PINS section's header lost
s/^PINS \([0-9]*\) ;/PIN \1 ;/

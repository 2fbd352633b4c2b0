# rtl/crq_scanner.sv: +test=probe_delay +seed=13 must fail with "in the word the sweep probes"
# Level 0 delays its read for the sweep's probe of any word of its half, even the very word it reads.
s/&& probe_word\[6:0\] != search_word\[level\]\[6:0\];/\&\& (level == 0 || probe_word[6:0] != search_word[level][6:0]);/

# rtl/crq_scanner.sv: +test=starve +seed=12 must fail with "over the listing bound"
# The level select serves the lowest level that holds marks, so level 3 waits behind level 2.
/level_select_next = 2'd0;/,/level_select_next = 2'(level);/s/for (int level = 0; level < 4; level++)/for (int level = 3; level >= 0; level--)/

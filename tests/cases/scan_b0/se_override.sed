# the level select flop takes its scan enable from the override alone, not through the OR with scan_en
s/\.SE(\\eco1\.select_se )/.SE(\\eco1.override )/

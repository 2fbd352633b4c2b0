# the level select flop takes its scan input from the override, not from the chain through the AND
s/\.SI(\\eco1\.select0_si )/.SI(\\eco1.override )/

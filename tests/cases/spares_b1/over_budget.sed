# the gates of B0's two changes counted to the fix, 45 in all
s/\\eco1\./\\eco3.one_/g
s/\\eco2\./\\eco3.two_/g

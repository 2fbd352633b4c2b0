# the gates of change 2 counted to change 1, 41 in all
s/\\eco2\./\\eco1.two_/g

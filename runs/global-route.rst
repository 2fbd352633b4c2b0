Global routing: single gcell edges over capacity
================================================

Runs route-3 and route-4.

The stage fails on any overflow left by global routing. In route-3 one gcell edge on M4 was one track over its
adjusted capacity, with free real tracks. M4 carried the highest demand, 29% of its adjusted resources against 15 to
25% on the other layers, so its adjustment went from 0.25 to 0.15 and the overflow to 0.

After the RTL's last changes before the first commit, route-4 left one gcell edge one track over on M6, with
free real tracks, and the router named the tightest area at x 107 to 109 um and y 60 to 63 um, 104% of what
detailed routing can fill (the router's own lines are kept with the tool notes, under route-4). The tightest
area lies in the central band east of the keep-out, where the state pipeline's marks, the scanner and
the packer exchange their east-west buses on M4 and M6, while M6 as a whole was only 25% used. M6's adjustment
went from 0.2 to 0.1, and global routing left no overflow. Detailed routing then closed with no violation.

# The first chain link inside the level is cut, its SI tied low.
0,/\.SI([^s)][^)]*)/s//.SI(1'b0)/

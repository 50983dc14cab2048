# Bad input for the floorplan check: the die box of the first layouts, whose lower left corner lay at (0.12, 0.88) um.
s/^DIEAREA .*/DIEAREA ( 120 880 ) ( 2791160 1753520 ) ;/

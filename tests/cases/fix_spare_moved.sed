# Bad input for the floorplan check of a changed layout: the new register's spare flip-flop one site east of its place.
s/^\( *- spare_readeast_sdfrtp_1_0 sky130_fd_sc_hd__sdfrtp_1 + [A-Z]* ( \)2549780 /\12550240 /

# Settings of the router's own, sourced by every stage from placement on.

# Repair would also buffer nets against crosstalk, which no limit asks for.
set_signoff_parts -noise_cures 0

# The tree builder spends skew on timing unless a limit bounds it.
set cts_options {-max_skew 0.3}

# Repair on global routes, in the route stage and in an ECO, changes only the cells of failing paths. By default it
# would size every cell for slack and area.
set repair_options {-few_cells}

# The closing extraction reaches the timer only with -for_timing.
set extraction_options {-for_timing}

# Estimates take the kit's maximum extraction rules, which the clock report and sign-off's slow corner extract with;
# the tree's spokes and taps are sized on them.
set_extraction_rules_file -flow $::env(RC_RULES_MAX)

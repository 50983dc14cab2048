# Bad input for the floorplan check: settings that plan 6,000 sites, a 20 um die margin, 60 um bank channels, where
# the layout has 80, 2000 um free at the northeast corner and 60% utilization, so the check must fail on outline,
# margin, bank_row, north_row and utilization.
set core_sites 6000
set core_margin 20.0
set bank_channel 60.0
set eco_gap 2000.0
set utilization_target 60.0

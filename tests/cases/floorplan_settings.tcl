# Bad input for the floorplan check: settings that plan 60 um bank channels, where the layout has 80, 2000 um free at
# the northeast corner and 60% utilization, so the check must fail on bank_row, north_row and utilization.
set bank_channel 60.0
set eco_gap 2000.0
set utilization_target 60.0

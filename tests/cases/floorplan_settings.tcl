# Bad input for the floorplan check: settings that plan 60 um bank channels, where the layout has 80, and 2000 um free at
# the northeast corner, so the check must fail on both.
set bank_channel 60.0
set eco_gap 2000.0

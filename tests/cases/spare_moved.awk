# Bad input for the final stage: a spare list that puts lane 7's first inverter one site east of where the layout has it.
BEGIN { FS = OFS = "," }
$1 == "spare_lane7_inv_2_0" { $3 = sprintf("%.3f", $3 + 0.46) }
{ print }

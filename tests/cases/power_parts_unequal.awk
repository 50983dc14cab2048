# Doubles the total of the first instance of a power table, so that its parts no longer add up to it.
BEGIN { FS = OFS = "\t" }
NR == 2 { $6 = 2 * $6 + 1e-6 }
{ print }

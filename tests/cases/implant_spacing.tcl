# Bad input for the implant spacing check: the clock tree stage's database, before the route stage parts the pairs,
# must show some.
source flow/settings.tcl
read_db $::env(CTS_DB)
source flow/implant_spacing.tcl
set pairs [llength [npc_pairs]]
if {$pairs} {
    puts "implant_spacing: FAIL $pairs and2_0 cells abut an o21ai"
    exit 1
}
puts "implant_spacing: no pair found"

# Bad input for the implant spacing search: the clock tree stage's database, before the route stage parts the pairs,
# must show some.
read_db $::env(CTS_DB)
source flow/implant_spacing.tcl
set pairs [llength [npc_conflicts]]
if {$pairs} {
    puts "implant_spacing: FAIL $pairs cells break npc.2 with a neighbour"
    exit 1
}
puts "implant_spacing: no pair found"

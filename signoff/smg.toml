include = ["signoff/smg.limits.toml", "signoff/smg_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/smg.v"
def = "build/flow/final/smg.def"
gds = "build/flow/final/smg.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/smg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smg_shift.sdc"]

# GOALS
# Power of the sustained workload, for a handset: the project's own target from release 1.1 on.
[[goal]]
figure = "power_mw"
max = 100.0

# VIEWS

[[rebuilt]]
committed = "views/smg/*.lef"
built = "build/views/smg/*.lef"

[[rebuilt]]
committed = "views/smg/*.lib"
built = "build/views/smg/*.lib"

[[rebuilt]]
committed = "views/smg/*.sdc"
built = "build/views/smg/*.sdc"

[[rebuilt]]
committed = "views/smg/*_pins.csv"
built = "build/views/smg/*_pins.csv"

include = ["signoff/smg_eco.limits.toml", "signoff/smg_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/smg.v"
def = "build/eco/final/smg.def"
gds = "build/eco/final/smg.gds"

# MODES

# The functional mode takes the revision's port budgets; the shift mode keeps the base's constraints.
[[mode]]
name = "func"
sdc = ["build/eco/constraints/smg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smg_shift.sdc"]

# FROZEN
# The revision starts from the base's final database. Only the read port's pins move.
[frozen]
start = "build/flow/final/smg.def"
keep = ["logic", "clock_tree", "outline", "pins", "pin_order", "placement"]
layers = ["met5"]
except = ["rd_en", "rd_addr*", "rd_release", "rd_data*", "rd_set_ready", "rd_set_codes*"]
reason = "the I/O revision moves the read port's 50 pins to the north edge; no cell was added, resized or moved"

# At most 5% of the base's standard cells may be added, resized or moved: 38,007 placed, fill, taps and decap apart.
[[goal]]
figure = "eco_cell_share"
value = "(cells_added + cells_resized + cells_moved) / 38007.0"
max = 0.05

# VIEWS

[[rebuilt]]
committed = "views/smg_eco/*.lef"
built = "build/views/smg_eco/*.lef"

[[rebuilt]]
committed = "views/smg_eco/*.lib"
built = "build/views/smg_eco/*.lib"

[[rebuilt]]
committed = "views/smg_eco/*.sdc"
built = "build/views/smg_eco/*.sdc"

[[rebuilt]]
committed = "views/smg_eco/*.csv"
built = "build/views/smg_eco/*.csv"

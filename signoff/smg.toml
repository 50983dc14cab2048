include = "signoff/smg.limits.toml"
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

# MACROS

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

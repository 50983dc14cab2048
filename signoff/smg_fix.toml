include = "signoff/smg.limits.toml"
design = "design_fix.json"
patience = 3

[files]
synth = "build/fix/synth/smg.v"
def = "build/fix/smg_fix/final/smg.def"
gds = "build/fix/smg_fix/final/smg.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/smg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smg_shift.sdc"]

# FROZEN
# The change starts from the base's final database of release 1.3 and is made in metal only, from
# spare cells. The logic changes, so equivalence with the change's synthesized RTL stands in for a kept netlist.
[frozen]
start = "build/flow/final/smg.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["met5"]
except = ["spare_readeast_sdfrtp_1_0"]
reason = "the spare flip-flop spare_readeast_sdfrtp_1_0 becomes the STATUS unheld_access register and joins the clk_core tree as a sink of clock_leaf_196; no cell is added, removed, moved or resized"

# No cell of the base may change at all.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

# MACROS

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.req_level", "u_regs.ack_level"]
reason = "request and acknowledge levels of the register handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.we_hold", "u_cfg_bridge.addr_hold", "u_cfg_bridge.wdata_hold"]
reason = "held write enable, address and data, loaded only when a request starts, which waits until the acknowledge of the last request is seen low, and read in clk_core only once the synchronized request is seen; a register port reset held low for the interface specification's four clk_core periods leaves no older request in the core at the first start"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
reason = "read data held by the core until the bridge has seen the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets, released through the reset synchronizers; rst_core_n also feeds the core-in-reset flag synchronizer in clk_cfg"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test mode hands the resets to their pins, past the synchronizers"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test mode is held low in functional operation and only selects the reset source"

# TIMING

[[timing.macro_pin]]
name = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/wmask0[*]"]
reason = "the SRAM views ask 0.04 ns of slew at the address and mask pins, which no cell of the kit drives; the SDC sets the cells' 1.5 ns there"

# POWER
# Each rail is fed at its block pins, the met5 strap ends on the west and east edges, which sign-off takes by default.

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

# GOALS
# Power of the sustained workload, for a handset: the project's own target from release 1.1 on.
[[goal]]
figure = "power_mw"
max = 100.0

# VIEWS

[[rebuilt]]
committed = "views/smg_fix/*.lef"
built = "build/views/smg_fix/*.lef"

[[rebuilt]]
committed = "views/smg_fix/*.lib"
built = "build/views/smg_fix/*.lib"

[[rebuilt]]
committed = "views/smg_fix/*.sdc"
built = "build/views/smg_fix/*.sdc"

[[rebuilt]]
committed = "views/smg_fix/*_pins.csv"
built = "build/views/smg_fix/*_pins.csv"

# Sign-off items that both revisions share: the base (signoff/smg.toml) and the I/O revision
# (signoff/smg_eco.toml) include this file. Each revision's own file holds its limits, layout, modes, goals and views.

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
from = ["u_cfg_bridge.req_level", "u_regs.ack_level", "u_cfg_bridge.reset_mark"]
reason = "request and acknowledge levels of the register handshake and the register port's core reset mark, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.we_hold", "u_cfg_bridge.addr_hold", "u_cfg_bridge.wdata_hold"]
reason = "held write enable, address and data, loaded only when a request starts, which waits until the core reset mark is seen clear and the acknowledge of the last request is seen low, and read in clk_core only once the synchronized request is seen; a register port reset held low for the interface specification's four clk_core periods leaves no older request in the core at the first start"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
reason = "read data held by the core until the bridge has seen the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_cfg_bridge.reset_mark"]
reason = "core reset mark in clk_cfg, set at once by rst_core_n so that a core reset of any length is seen; the register port clears it synchronously and only with no request open, and both clocks read it through two-flop synchronizers (u_cfg_bridge.u_flag_sync, u_regs.u_mark_sync); the bench's core_reset_cfg run covers it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous resets, released through the reset synchronizers"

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

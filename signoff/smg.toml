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
reason = "held write enable, address and data, loaded only while no request is open and read in clk_core once the synchronized request is seen"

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

[power]
sources.VDD = [
    ["met5", 2760.9, 1724.5],
    ["met5", 0.9, 1724.5],
    ["met5", 2760.9, 1697.3],
    ["met5", 0.9, 1697.3],
    ["met5", 2760.9, 1670.1],
    ["met5", 0.9, 1670.1],
    ["met5", 2760.9, 1642.9],
    ["met5", 0.9, 1642.9],
    ["met5", 2760.9, 1615.7],
    ["met5", 0.9, 1615.7],
    ["met5", 2760.9, 1588.5],
    ["met5", 0.9, 1588.5],
    ["met5", 2760.9, 1561.3],
    ["met5", 0.9, 1561.3],
    ["met5", 2760.9, 1534.1],
    ["met5", 0.9, 1534.1],
    ["met5", 2760.9, 1506.9],
    ["met5", 0.9, 1506.9],
    ["met5", 2760.9, 1479.7],
    ["met5", 0.9, 1479.7],
    ["met5", 2760.9, 1452.5],
    ["met5", 0.9, 1452.5],
    ["met5", 2760.9, 1425.3],
    ["met5", 0.9, 1425.3],
    ["met5", 2760.9, 1398.1],
    ["met5", 0.9, 1398.1],
    ["met5", 2760.9, 1370.9],
    ["met5", 0.9, 1370.9],
    ["met5", 2760.9, 1343.7],
    ["met5", 0.9, 1343.7],
    ["met5", 2760.9, 1316.5],
    ["met5", 0.9, 1316.5],
    ["met5", 2760.9, 1289.3],
    ["met5", 0.9, 1289.3],
    ["met5", 2760.9, 1262.1],
    ["met5", 0.9, 1262.1],
    ["met5", 2760.9, 1234.9],
    ["met5", 0.9, 1234.9],
    ["met5", 2760.9, 1207.7],
    ["met5", 0.9, 1207.7],
    ["met5", 2760.9, 1180.5],
    ["met5", 0.9, 1180.5],
    ["met5", 2760.9, 1153.3],
    ["met5", 0.9, 1153.3],
    ["met5", 2760.9, 1126.1],
    ["met5", 0.9, 1126.1],
    ["met5", 2760.9, 1098.9],
    ["met5", 0.9, 1098.9],
    ["met5", 2760.9, 1071.7],
    ["met5", 0.9, 1071.7],
    ["met5", 2760.9, 1044.5],
    ["met5", 0.9, 1044.5],
    ["met5", 2760.9, 1017.3],
    ["met5", 0.9, 1017.3],
    ["met5", 2760.9, 990.1],
    ["met5", 0.9, 990.1],
    ["met5", 2760.9, 962.9],
    ["met5", 0.9, 962.9],
    ["met5", 2760.9, 935.7],
    ["met5", 0.9, 935.7],
    ["met5", 2760.9, 908.5],
    ["met5", 0.9, 908.5],
    ["met5", 2760.9, 881.3],
    ["met5", 0.9, 881.3],
    ["met5", 2760.9, 854.1],
    ["met5", 0.9, 854.1],
    ["met5", 2760.9, 826.9],
    ["met5", 0.9, 826.9],
    ["met5", 2760.9, 799.7],
    ["met5", 0.9, 799.7],
    ["met5", 2760.9, 772.5],
    ["met5", 0.9, 772.5],
    ["met5", 2760.9, 745.3],
    ["met5", 0.9, 745.3],
    ["met5", 2760.9, 718.1],
    ["met5", 0.9, 718.1],
    ["met5", 2760.9, 690.9],
    ["met5", 0.9, 690.9],
    ["met5", 2760.9, 663.7],
    ["met5", 0.9, 663.7],
    ["met5", 2760.9, 636.5],
    ["met5", 0.9, 636.5],
    ["met5", 2760.9, 609.3],
    ["met5", 0.9, 609.3],
    ["met5", 2760.9, 582.1],
    ["met5", 0.9, 582.1],
    ["met5", 2760.9, 554.9],
    ["met5", 0.9, 554.9],
    ["met5", 2760.9, 527.7],
    ["met5", 0.9, 527.7],
    ["met5", 2760.9, 500.5],
    ["met5", 0.9, 500.5],
    ["met5", 2760.9, 473.3],
    ["met5", 0.9, 473.3],
    ["met5", 2760.9, 446.1],
    ["met5", 0.9, 446.1],
    ["met5", 2760.9, 418.9],
    ["met5", 0.9, 418.9],
    ["met5", 2760.9, 391.7],
    ["met5", 0.9, 391.7],
    ["met5", 2760.9, 364.5],
    ["met5", 0.9, 364.5],
    ["met5", 2760.9, 337.3],
    ["met5", 0.9, 337.3],
    ["met5", 2760.9, 310.1],
    ["met5", 0.9, 310.1],
    ["met5", 2760.9, 282.9],
    ["met5", 0.9, 282.9],
    ["met5", 2760.9, 255.7],
    ["met5", 0.9, 255.7],
    ["met5", 2760.9, 228.5],
    ["met5", 0.9, 228.5],
    ["met5", 2760.9, 201.3],
    ["met5", 0.9, 201.3],
    ["met5", 2760.9, 174.1],
    ["met5", 0.9, 174.1],
    ["met5", 2760.9, 146.9],
    ["met5", 0.9, 146.9],
    ["met5", 2760.9, 119.7],
    ["met5", 0.9, 119.7],
    ["met5", 2760.9, 92.5],
    ["met5", 0.9, 92.5],
    ["met5", 2760.9, 65.3],
    ["met5", 0.9, 65.3],
    ["met5", 2760.9, 38.1],
    ["met5", 0.9, 38.1]
]
sources.VSS = [
    ["met5", 2760.9, 1710.9],
    ["met5", 0.9, 1710.9],
    ["met5", 2760.9, 1683.7],
    ["met5", 0.9, 1683.7],
    ["met5", 2760.9, 1656.5],
    ["met5", 0.9, 1656.5],
    ["met5", 2760.9, 1629.3],
    ["met5", 0.9, 1629.3],
    ["met5", 2760.9, 1602.1],
    ["met5", 0.9, 1602.1],
    ["met5", 2760.9, 1574.9],
    ["met5", 0.9, 1574.9],
    ["met5", 2760.9, 1547.7],
    ["met5", 0.9, 1547.7],
    ["met5", 2760.9, 1520.5],
    ["met5", 0.9, 1520.5],
    ["met5", 2760.9, 1493.3],
    ["met5", 0.9, 1493.3],
    ["met5", 2760.9, 1466.1],
    ["met5", 0.9, 1466.1],
    ["met5", 2760.9, 1438.9],
    ["met5", 0.9, 1438.9],
    ["met5", 2760.9, 1411.7],
    ["met5", 0.9, 1411.7],
    ["met5", 2760.9, 1384.5],
    ["met5", 0.9, 1384.5],
    ["met5", 2760.9, 1357.3],
    ["met5", 0.9, 1357.3],
    ["met5", 2760.9, 1330.1],
    ["met5", 0.9, 1330.1],
    ["met5", 2760.9, 1302.9],
    ["met5", 0.9, 1302.9],
    ["met5", 2760.9, 1275.7],
    ["met5", 0.9, 1275.7],
    ["met5", 2760.9, 1248.5],
    ["met5", 0.9, 1248.5],
    ["met5", 2760.9, 1221.3],
    ["met5", 0.9, 1221.3],
    ["met5", 2760.9, 1194.1],
    ["met5", 0.9, 1194.1],
    ["met5", 2760.9, 1166.9],
    ["met5", 0.9, 1166.9],
    ["met5", 2760.9, 1139.7],
    ["met5", 0.9, 1139.7],
    ["met5", 2760.9, 1112.5],
    ["met5", 0.9, 1112.5],
    ["met5", 2760.9, 1085.3],
    ["met5", 0.9, 1085.3],
    ["met5", 2760.9, 1058.1],
    ["met5", 0.9, 1058.1],
    ["met5", 2760.9, 1030.9],
    ["met5", 0.9, 1030.9],
    ["met5", 2760.9, 1003.7],
    ["met5", 0.9, 1003.7],
    ["met5", 2760.9, 976.5],
    ["met5", 0.9, 976.5],
    ["met5", 2760.9, 949.3],
    ["met5", 0.9, 949.3],
    ["met5", 2760.9, 922.1],
    ["met5", 0.9, 922.1],
    ["met5", 2760.9, 894.9],
    ["met5", 0.9, 894.9],
    ["met5", 2760.9, 867.7],
    ["met5", 0.9, 867.7],
    ["met5", 2760.9, 840.5],
    ["met5", 0.9, 840.5],
    ["met5", 2760.9, 813.3],
    ["met5", 0.9, 813.3],
    ["met5", 2760.9, 786.1],
    ["met5", 0.9, 786.1],
    ["met5", 2760.9, 758.9],
    ["met5", 0.9, 758.9],
    ["met5", 2760.9, 731.7],
    ["met5", 0.9, 731.7],
    ["met5", 2760.9, 704.5],
    ["met5", 0.9, 704.5],
    ["met5", 2760.9, 677.3],
    ["met5", 0.9, 677.3],
    ["met5", 2760.9, 650.1],
    ["met5", 0.9, 650.1],
    ["met5", 2760.9, 622.9],
    ["met5", 0.9, 622.9],
    ["met5", 2760.9, 595.7],
    ["met5", 0.9, 595.7],
    ["met5", 2760.9, 568.5],
    ["met5", 0.9, 568.5],
    ["met5", 2760.9, 541.3],
    ["met5", 0.9, 541.3],
    ["met5", 2760.9, 514.1],
    ["met5", 0.9, 514.1],
    ["met5", 2760.9, 486.9],
    ["met5", 0.9, 486.9],
    ["met5", 2760.9, 459.7],
    ["met5", 0.9, 459.7],
    ["met5", 2760.9, 432.5],
    ["met5", 0.9, 432.5],
    ["met5", 2760.9, 405.3],
    ["met5", 0.9, 405.3],
    ["met5", 2760.9, 378.1],
    ["met5", 0.9, 378.1],
    ["met5", 2760.9, 350.9],
    ["met5", 0.9, 350.9],
    ["met5", 2760.9, 323.7],
    ["met5", 0.9, 323.7],
    ["met5", 2760.9, 296.5],
    ["met5", 0.9, 296.5],
    ["met5", 2760.9, 269.3],
    ["met5", 0.9, 269.3],
    ["met5", 2760.9, 242.1],
    ["met5", 0.9, 242.1],
    ["met5", 2760.9, 214.9],
    ["met5", 0.9, 214.9],
    ["met5", 2760.9, 187.7],
    ["met5", 0.9, 187.7],
    ["met5", 2760.9, 160.5],
    ["met5", 0.9, 160.5],
    ["met5", 2760.9, 133.3],
    ["met5", 0.9, 133.3],
    ["met5", 2760.9, 106.1],
    ["met5", 0.9, 106.1],
    ["met5", 2760.9, 78.9],
    ["met5", 0.9, 78.9],
    ["met5", 2760.9, 51.7],
    ["met5", 0.9, 51.7],
    ["met5", 2760.9, 24.5],
    ["met5", 0.9, 24.5]
]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after global placement"

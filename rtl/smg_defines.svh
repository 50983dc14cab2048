`ifndef SMG_LANES
`define SMG_LANES 8
`endif

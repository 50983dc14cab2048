# Bad input for the mark path check: a bound on the path below its arrival at the slow corner.
source constraints/smg_func.sdc
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_core_n] -through [get_pins u_cfg_bridge.reset_mark*/Q] -to [get_pins u_regs.u_mark_sync.sync_meta*/D]

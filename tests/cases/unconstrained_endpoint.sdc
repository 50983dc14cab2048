# Bad input for the placement stage: the estimate stream's ready output loses its output delay, so its endpoint is
# unconstrained and the stage must stop.
source constraints/smg_func.sdc
unset_output_delay -clock clk_core [get_ports est_ready]

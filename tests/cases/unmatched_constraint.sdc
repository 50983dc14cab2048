# Bad input for the placement stage: an exception names a register that the design does not have, so the stage must stop.
source constraints/smg_func.sdc
set_false_path -hold -to [get_pins *no_such_register*/D]

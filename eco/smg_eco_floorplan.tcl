set read_port_side north

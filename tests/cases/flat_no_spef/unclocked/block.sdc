set_load 0.01 [get_ports q_out]

# a register that the netlist does not have
set_false_path -hold -to [get_pins u_csr/retired_q_reg/D]

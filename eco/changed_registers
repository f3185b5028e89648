# endpoints whose logic the offset limit changes, besides those of the new registers
# output and skid offsets take the limit
R:u_qp_output.output_offset*
R:u_qp_output.skid_offset*
# read data of 0x20 and the version
R:u_register_port.read_data*
# a write to 0x20 is a configuration write
R:u_register_port.acknowledged*

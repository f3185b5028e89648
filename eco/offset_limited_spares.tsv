# pins of the release 1.3 change on the release 1.2 layout, read by flow/metal.tcl
# A net that the layout lacks is created. @high and @low are the tie nets of the spare's own group.
# instance	pin	net
spare_g06_buffer_0	A	net14542
spare_g06_buffer_0	Y	offset_limited_limit
spare_g09_inv_0	A	offset_limited_limit
spare_g09_inv_0	Y	offset_limited_limit_n
spare_g09_flop_0	D	offset_limited_limit
spare_g09_flop_0	CLK	u_qp_output._0376_
spare_g09_flop_0	SE	net10854
spare_g09_flop_0	SI	u_qp_output._0031_
spare_g09_flop_0	QN	offset_limited_skid_n
spare_g09_aoi22_0	A1	eco_net_208
spare_g09_aoi22_0	A2	offset_limited_skid_n
spare_g09_aoi22_0	B1	net14505
spare_g09_aoi22_0	B2	offset_limited_limit_n
spare_g09_aoi22_0	Y	offset_limited_output_d
spare_g09_flop_1	D	offset_limited_output_d
spare_g09_flop_1	CLK	u_qp_output._0379_
spare_g09_flop_1	SE	net10854
spare_g09_flop_1	SI	offset_limited_skid_n
spare_g09_flop_1	QN	offset_limited_output_n
u_qp_output.skid_offset[9]$_DFFE_PP_	SI	offset_limited_output_n
spare_g09_nor2_0	A	u_qp_output._0440_
spare_g09_nor2_0	B	offset_limited_output_n
spare_g09_nor2_0	Y	offset_limited_taken
spare_g09_nand2_1	A	u_qp_output._0439_
spare_g09_nand2_1	B	offset_limited_taken
spare_g09_nand2_1	Y	offset_limited_set_n
spare_g09_buffer_0	A	offset_limited_set_n
spare_g09_buffer_0	Y	offset_limited_set_far_n
spare_g04_inv_1	A	_08280_
spare_g04_inv_1	Y	offset_limited_keep_n
spare_g04_oai22_0	A1	net10874
spare_g04_oai22_0	A2	offset_limited_set_far_n
spare_g04_oai22_0	B1	offset_limited_flag_n
spare_g04_oai22_0	B2	offset_limited_keep_n
spare_g04_oai22_0	Y	offset_limited_flag_d
spare_g04_flop_0	D	offset_limited_flag_d
spare_g04_flop_0	CLK	clknet_leaf_126_u_clock_control__07_
spare_g04_flop_0	SE	net9176
spare_g04_flop_0	SI	u_register_port._039_
spare_g04_flop_0	QN	offset_limited_flag_n
u_register_port.clear_request$_DFF_P_	SI	offset_limited_flag_n
spare_g04_nand2_0	A	u_register_port._270_
spare_g04_nand2_0	B	u_register_port._036_
spare_g04_nand2_0	Y	offset_limited_status_select_n
spare_g04_nor2_0	A	offset_limited_flag_n
spare_g04_nor2_0	B	offset_limited_status_select_n
spare_g04_nor2_0	Y	offset_limited_status_bit
spare_g04_xor2_0	A	u_register_port._305_
spare_g04_xor2_0	B	offset_limited_status_bit
spare_g04_xor2_0	Y	offset_limited_status_d
u_register_port.status_holding[9]$_DFFE_PP_	D	offset_limited_status_d
spare_g04_aoi22_0	A1	eco_net_654
spare_g04_aoi22_0	A2	u_register_port._043_
spare_g04_aoi22_0	B1	eco_net_649
spare_g04_aoi22_0	B2	@high
spare_g04_aoi22_0	Y	offset_limited_capability_n
spare_g04_inv_0	A	offset_limited_capability_n
spare_g04_inv_0	Y	offset_limited_capability_d
u_register_port.read_data[8]$_SDFF_PP0_	D	offset_limited_capability_d

# written by eco/map_spares.py from the logic in eco/hold_logic.py and release 2.1's DEF
link	function	instance	pin	net	tap
0	addr_hi	spare_north_link0_11_nand2	A	_022341_	auto
0	addr_hi	spare_north_link0_11_nand2	B	_022342_	auto
0	addr_hi	spare_north_link0_11_nand2	Y	eco_link0_addr_hi	-
0	write_req	spare_north_link0_14_nand2	A	_023004_	auto
0	write_req	spare_north_link0_14_nand2	B	_023006_	auto
0	write_req	spare_north_link0_14_nand2	Y	eco_link0_write_req	-
0	write_hold	spare_north_link0_11_nor2	A	eco_link0_addr_hi	-
0	write_hold	spare_north_link0_11_nor2	B	eco_link0_write_req	-
0	write_hold	spare_north_link0_11_nor2	Y	eco_link0_write_hold	-
0	status_w_n	spare_north_link0_14_nor2	A	_023007_	auto
0	status_w_n	spare_north_link0_14_nor2	B	eco_link0_write_hold	-
0	status_w_n	spare_north_link0_14_nor2	Y	eco_link0_status_w_n	-
0	status_w	spare_north_link0_11_inv	A	eco_link0_status_w_n	-
0	status_w	spare_north_link0_11_inv	Y	eco_link0_status_w	-
0	status_w	u_fec.gen_link[0].u_link_registers.pend_status[1]$_DFF_P_	D	eco_link0_status_w	-
0	take_hold_n	spare_north_link0_9_nand2	A	_022941_	auto
0	take_hold_n	spare_north_link0_9_nand2	B	eco_link0_write_hold	-
0	take_hold_n	spare_north_link0_9_nand2	Y	eco_link0_take_hold_n	-
0	take_hold	spare_north_link0_14_inv	A	eco_link0_take_hold_n	-
0	take_hold	spare_north_link0_14_inv	Y	eco_link0_take_hold	-
0	hold_next_n	spare_north_link0_9_oai22	A1	eco_link0_take_hold_n	-
0	hold_next_n	spare_north_link0_9_oai22	A2	_023782_	auto
0	hold_next_n	spare_north_link0_9_oai22	B1	eco_link0_take_hold	-
0	hold_next_n	spare_north_link0_9_oai22	B2	eco_link0_hold_on	-
0	hold_next_n	spare_north_link0_9_oai22	Y	eco_link0_hold_next_n	-
0	hold_d	spare_north_link0_12_aoi22	A1	eco_link0_hold_next_n	-
0	hold_d	spare_north_link0_12_aoi22	A2	eco_link0_hold_next_n	-
0	hold_d	spare_north_link0_12_aoi22	B1	net3456	auto
0	hold_d	spare_north_link0_12_aoi22	B2	net3456	auto
0	hold_d	spare_north_link0_12_aoi22	Y	eco_link0_hold_d	-
0	hold_n	spare_north_link0_9_dffhqn	CLK	clknet_leaf_67_net1338	auto
0	hold_n	spare_north_link0_9_dffhqn	D	eco_link0_hold_d	-
0	hold_n	spare_north_link0_9_dffhqn	QN	eco_link0_hold_n	-
0	hold_on	spare_north_link0_12_nand2	A	eco_link0_hold_n	-
0	hold_on	spare_north_link0_12_nand2	B	eco_link0_hold_n	-
0	hold_on	spare_north_link0_12_nand2	Y	eco_link0_hold_on	-
0	pend_hi_n	spare_north_link0_12_oai22	A1	_022950_	auto
0	pend_hi_n	spare_north_link0_12_oai22	A2	_022950_	auto
0	pend_hi_n	spare_north_link0_12_oai22	B1	_022951_	auto
0	pend_hi_n	spare_north_link0_12_oai22	B2	_022951_	auto
0	pend_hi_n	spare_north_link0_12_oai22	Y	eco_link0_pend_hi_n	-
0	pend_lo_n	spare_north_link0_8_nand2	A	_022294_	auto
0	pend_lo_n	spare_north_link0_8_nand2	B	_003268_	auto
0	pend_lo_n	spare_north_link0_8_nand2	Y	eco_link0_pend_lo_n	-
0	pend_hold	spare_north_link0_8_nor2	A	eco_link0_pend_hi_n	-
0	pend_hold	spare_north_link0_8_nor2	B	eco_link0_pend_lo_n	-
0	pend_hold	spare_north_link0_8_nor2	Y	eco_link0_pend_hold	-
0	read_known	spare_north_link0_11_oai22	A1	_022341_	auto
0	read_known	spare_north_link0_11_oai22	A2	_022341_	auto
0	read_known	spare_north_link0_11_oai22	B1	_022340_	auto
0	read_known	spare_north_link0_11_oai22	B2	_022340_	auto
0	read_known	spare_north_link0_11_oai22	Y	eco_link0_read_known	-
0	read_known	_095041_	A2	eco_link0_read_known	-
0	lock_count	spare_north_link0_9_nor2	A	net3242	auto
0	lock_count	spare_north_link0_9_nor2	B	eco_link0_hold_on	-
0	lock_count	spare_north_link0_9_nor2	Y	eco_link0_lock_count	-
0	lock_count_n	spare_north_link0_9_inv	A	eco_link0_lock_count	-
0	lock_count_n	spare_north_link0_9_inv	Y	eco_link0_lock_count_n	-
0	lock_count_n	_118383_	B	eco_link0_lock_count_n	-
0	lock_count_n	_118385_	B	eco_link0_lock_count_n	-
0	uncorr_count	spare_north_link0_12_nor2	A	net6316	auto
0	uncorr_count	spare_north_link0_12_nor2	B	eco_link0_hold_on	-
0	uncorr_count	spare_north_link0_12_nor2	Y	eco_link0_uncorr_count	-
0	uncorr_count_n	spare_north_link0_12_inv	A	eco_link0_uncorr_count	-
0	uncorr_count_n	spare_north_link0_12_inv	Y	eco_link0_uncorr_count_n	-
0	uncorr_count_n	_118362_	B	eco_link0_uncorr_count_n	-
0	uncorr_count_n	_118364_	B	eco_link0_uncorr_count_n	-
0	corr_count	spare_north_link0_5_nor2	A	_013989_	auto
0	corr_count	spare_north_link0_5_nor2	B	eco_link0_hold_on	-
0	corr_count	spare_north_link0_5_nor2	Y	eco_link0_corr_count	-
0	corr_count	_082540_	B	eco_link0_corr_count	-
0	corr_count_n	spare_north_link0_5_inv	A	eco_link0_corr_count	-
0	corr_count_n	spare_north_link0_5_inv	Y	eco_link0_corr_count_n	-
0	corr_count_n	_082539_	B	eco_link0_corr_count_n	-
0	corr_count_n	_082541_	B1	eco_link0_corr_count_n	-
0	corr_count_n	_082541_	B2	eco_link0_corr_count_n	-
0	corr_count_n	_118309_	C	eco_link0_corr_count_n	-
0	corr_count_n	_118492_	A2	eco_link0_corr_count_n	-
0	read_bit	spare_north_link0_9_aoi22	A1	eco_link0_pend_hold	-
0	read_bit	spare_north_link0_9_aoi22	A2	eco_link0_hold_on	-
0	read_bit	spare_north_link0_9_aoi22	B1	_022953_	auto
0	read_bit	spare_north_link0_9_aoi22	B2	_022953_	auto
0	read_bit	spare_north_link0_9_aoi22	Y	eco_link0_read_bit	-
0	read_bit	_082496_	B	eco_link0_read_bit	-
1	addr_hi	spare_north_link1_21_nand2	A	_025012_	auto
1	addr_hi	spare_north_link1_21_nand2	B	_025013_	auto
1	addr_hi	spare_north_link1_21_nand2	Y	eco_link1_addr_hi	-
1	write_req	spare_north_link1_21_oai22	A1	_025708_	auto
1	write_req	spare_north_link1_21_oai22	A2	_025708_	auto
1	write_req	spare_north_link1_21_oai22	B1	_025710_	auto
1	write_req	spare_north_link1_21_oai22	B2	_025710_	auto
1	write_req	spare_north_link1_21_oai22	Y	eco_link1_write_req	-
1	write_hold	spare_north_link1_19_nor2	A	eco_link1_addr_hi	-
1	write_hold	spare_north_link1_19_nor2	B	eco_link1_write_req	-
1	write_hold	spare_north_link1_19_nor2	Y	eco_link1_write_hold	-
1	status_w_n	spare_north_link1_18_nor2	A	_025711_	auto
1	status_w_n	spare_north_link1_18_nor2	B	eco_link1_write_hold	-
1	status_w_n	spare_north_link1_18_nor2	Y	eco_link1_status_w_n	-
1	status_w	spare_north_link1_19_inv	A	eco_link1_status_w_n	-
1	status_w	spare_north_link1_19_inv	Y	eco_link1_status_w	-
1	status_w	u_fec.gen_link[1].u_link_registers.pend_status[1]$_DFF_P_	D	eco_link1_status_w	-
1	take_hold_n	spare_north_link1_19_nand2	A	_025694_	auto
1	take_hold_n	spare_north_link1_19_nand2	B	eco_link1_write_hold	-
1	take_hold_n	spare_north_link1_19_nand2	Y	eco_link1_take_hold_n	-
1	take_hold	spare_north_link1_18_inv	A	eco_link1_take_hold_n	-
1	take_hold	spare_north_link1_18_inv	Y	eco_link1_take_hold	-
1	hold_next_n	spare_north_link1_20_oai22	A1	eco_link1_take_hold_n	-
1	hold_next_n	spare_north_link1_20_oai22	A2	_026753_	auto
1	hold_next_n	spare_north_link1_20_oai22	B1	eco_link1_take_hold	-
1	hold_next_n	spare_north_link1_20_oai22	B2	eco_link1_hold_on	-
1	hold_next_n	spare_north_link1_20_oai22	Y	eco_link1_hold_next_n	-
1	hold_d	spare_north_link1_17_nor2	A	eco_link1_hold_next_n	-
1	hold_d	spare_north_link1_17_nor2	B	net3427	auto
1	hold_d	spare_north_link1_17_nor2	Y	eco_link1_hold_d	-
1	hold_n	spare_north_link1_20_dffhqn	CLK	clknet_leaf_15_net1338	auto
1	hold_n	spare_north_link1_20_dffhqn	D	eco_link1_hold_d	-
1	hold_n	spare_north_link1_20_dffhqn	QN	eco_link1_hold_n	-
1	hold_on	spare_north_link1_17_inv	A	eco_link1_hold_n	-
1	hold_on	spare_north_link1_17_inv	Y	eco_link1_hold_on	-
1	pend_hi_n	spare_north_link1_19_oai22	A1	_026481_	auto
1	pend_hi_n	spare_north_link1_19_oai22	A2	_026481_	auto
1	pend_hi_n	spare_north_link1_19_oai22	B1	_026521_	auto
1	pend_hi_n	spare_north_link1_19_oai22	B2	_026521_	auto
1	pend_hi_n	spare_north_link1_19_oai22	Y	eco_link1_pend_hi_n	-
1	pend_lo_n	spare_north_link1_18_nand2	A	_026545_	auto
1	pend_lo_n	spare_north_link1_18_nand2	B	_003422_	auto
1	pend_lo_n	spare_north_link1_18_nand2	Y	eco_link1_pend_lo_n	-
1	pend_hold	spare_north_link1_18_aoi22	A1	eco_link1_pend_hi_n	-
1	pend_hold	spare_north_link1_18_aoi22	A2	eco_link1_pend_hi_n	-
1	pend_hold	spare_north_link1_18_aoi22	B1	eco_link1_pend_lo_n	-
1	pend_hold	spare_north_link1_18_aoi22	B2	eco_link1_pend_lo_n	-
1	pend_hold	spare_north_link1_18_aoi22	Y	eco_link1_pend_hold	-
1	read_known	spare_north_link1_17_nand2	A	_025012_	auto
1	read_known	spare_north_link1_17_nand2	B	_025011_	auto
1	read_known	spare_north_link1_17_nand2	Y	eco_link1_read_known	-
1	read_known	_099207_	A1	eco_link1_read_known	-
1	lock_count	spare_north_link1_20_nor2	A	_026971_	auto
1	lock_count	spare_north_link1_20_nor2	B	eco_link1_hold_on	-
1	lock_count	spare_north_link1_20_nor2	Y	eco_link1_lock_count	-
1	lock_count	_125775_	B	eco_link1_lock_count	-
1	lock_count_n	spare_north_link1_20_inv	A	eco_link1_lock_count	-
1	lock_count_n	spare_north_link1_20_inv	Y	eco_link1_lock_count_n	-
1	lock_count_n	_125778_	B	eco_link1_lock_count_n	-
1	uncorr_count	spare_north_link1_20_aoi22	A1	_013991_	auto
1	uncorr_count	spare_north_link1_20_aoi22	A2	_013991_	auto
1	uncorr_count	spare_north_link1_20_aoi22	B1	eco_link1_hold_on	-
1	uncorr_count	spare_north_link1_20_aoi22	B2	eco_link1_hold_on	-
1	uncorr_count	spare_north_link1_20_aoi22	Y	eco_link1_uncorr_count	-
1	uncorr_count	_120750_	B	eco_link1_uncorr_count	-
1	uncorr_count_n	spare_north_link1_20_nand2	A	eco_link1_uncorr_count	-
1	uncorr_count_n	spare_north_link1_20_nand2	B	eco_link1_uncorr_count	-
1	uncorr_count_n	spare_north_link1_20_nand2	Y	eco_link1_uncorr_count_n	-
1	uncorr_count_n	_120633_	A	eco_link1_uncorr_count_n	-
1	corr_raw	u_fec.gen_link[1].u_chien_forney.corr_evt$_DFFE_PP_	QN	eco_link1_corr_raw	-
1	corr_raw	_085848_	A	eco_link1_corr_raw	-
1	corr_raw	u_fec.gen_link[1].u_chien_forney.held_corr$_DFFE_PP_	SI	eco_link1_corr_raw	-
1	corr_count	spare_north_link1_21_nor2	A	eco_link1_corr_raw	-
1	corr_count	spare_north_link1_21_nor2	B	eco_link1_hold_on	-
1	corr_count	spare_north_link1_21_nor2	Y	eco_link1_corr_count	-
1	corr_count_n	spare_north_link1_21_inv	A	eco_link1_corr_count	-
1	corr_count_n	spare_north_link1_21_inv	Y	_013993_	auto
1	read_bit_n	spare_north_link1_19_aoi22	A1	eco_link1_pend_hold	-
1	read_bit_n	spare_north_link1_19_aoi22	A2	eco_link1_hold_on	-
1	read_bit_n	spare_north_link1_19_aoi22	B1	_051978_	auto
1	read_bit_n	spare_north_link1_19_aoi22	B2	_051978_	auto
1	read_bit_n	spare_north_link1_19_aoi22	Y	eco_link1_read_bit_n	-
1	read_bit	spare_north_link1_16_inv	A	eco_link1_read_bit_n	-
1	read_bit	spare_north_link1_16_inv	Y	eco_link1_read_bit	-
1	read_bit	_129401_	B3	eco_link1_read_bit	-
2	take_hold_n	spare_north_link2_34_nand2	A	_016890_	auto
2	take_hold_n	spare_north_link2_34_nand2	B	eco_link2_write_hold	-
2	take_hold_n	spare_north_link2_34_nand2	Y	eco_link2_take_hold_n	-
2	take_hold	spare_north_link2_34_inv	A	eco_link2_take_hold_n	-
2	take_hold	spare_north_link2_34_inv	Y	eco_link2_take_hold	-
2	hold_next_n	spare_north_link2_34_oai22	A1	eco_link2_take_hold_n	-
2	hold_next_n	spare_north_link2_34_oai22	A2	_017076_	auto
2	hold_next_n	spare_north_link2_34_oai22	B1	eco_link2_take_hold	-
2	hold_next_n	spare_north_link2_34_oai22	B2	eco_link2_hold_on	-
2	hold_next_n	spare_north_link2_34_oai22	Y	eco_link2_hold_next_n	-
2	hold_d	spare_north_link2_36_nor2	A	eco_link2_hold_next_n	-
2	hold_d	spare_north_link2_36_nor2	B	net5869	auto
2	hold_d	spare_north_link2_36_nor2	Y	eco_link2_hold_d	-
2	hold_n	spare_north_link2_34_dffhqn	CLK	clknet_leaf_41_net1338	auto
2	hold_n	spare_north_link2_34_dffhqn	D	eco_link2_hold_d	-
2	hold_n	spare_north_link2_34_dffhqn	QN	eco_link2_hold_n	-
2	hold_on	spare_north_link2_32_inv	A	eco_link2_hold_n	-
2	hold_on	spare_north_link2_32_inv	Y	eco_link2_hold_on	-
2	pend_hi_n	spare_north_link2_31_oai22	A1	_016907_	auto
2	pend_hi_n	spare_north_link2_31_oai22	A2	_016907_	auto
2	pend_hi_n	spare_north_link2_31_oai22	B1	_016908_	auto
2	pend_hi_n	spare_north_link2_31_oai22	B2	_016908_	auto
2	pend_hi_n	spare_north_link2_31_oai22	Y	eco_link2_pend_hi_n	-
2	pend_lo_n	spare_north_link2_30_nand2	A	_016445_	auto
2	pend_lo_n	spare_north_link2_30_nand2	B	_003576_	auto
2	pend_lo_n	spare_north_link2_30_nand2	Y	eco_link2_pend_lo_n	-
2	pend_hold	spare_north_link2_31_aoi22	A1	eco_link2_pend_hi_n	-
2	pend_hold	spare_north_link2_31_aoi22	A2	eco_link2_pend_hi_n	-
2	pend_hold	spare_north_link2_31_aoi22	B1	eco_link2_pend_lo_n	-
2	pend_hold	spare_north_link2_31_aoi22	B2	eco_link2_pend_lo_n	-
2	pend_hold	spare_north_link2_31_aoi22	Y	eco_link2_pend_hold	-
2	read_known	spare_north_link2_35_nor2	A	_003923_	auto
2	read_known	spare_north_link2_35_nor2	B	_003922_	auto
2	read_known	spare_north_link2_35_nor2	Y	eco_link2_read_known	-
2	read_known	_089910_	A1	eco_link2_read_known	-
2	write_lo	spare_north_link2_35_nand2	A	_017074_	auto
2	write_lo	spare_north_link2_35_nand2	B	_003924_	auto
2	write_lo	spare_north_link2_35_nand2	Y	eco_link2_write_lo	-
2	write_lo	_089536_	C	eco_link2_write_lo	-
2	write_hi	spare_north_link2_36_nand2	A	_003923_	auto
2	write_hi	spare_north_link2_36_nand2	B	_017075_	auto
2	write_hi	spare_north_link2_36_nand2	Y	eco_link2_write_hi	-
2	write_hi	_089536_	D	eco_link2_write_hi	-
2	control_n	spare_north_link2_36_oai22	A1	_030127_	auto
2	control_n	spare_north_link2_36_oai22	A2	_030127_	auto
2	control_n	spare_north_link2_36_oai22	B1	_003923_	auto
2	control_n	spare_north_link2_36_oai22	B2	_003923_	auto
2	control_n	spare_north_link2_36_oai22	Y	eco_link2_control_n	-
2	control	spare_north_link2_36_inv	A	eco_link2_control_n	-
2	control	spare_north_link2_36_inv	Y	eco_link2_control	-
2	control	_089889_	B	eco_link2_control	-
2	write_hold_n	spare_north_link2_35_oai22	A1	_030127_	auto
2	write_hold_n	spare_north_link2_35_oai22	A2	_030127_	auto
2	write_hold_n	spare_north_link2_35_oai22	B1	_017074_	auto
2	write_hold_n	spare_north_link2_35_oai22	B2	_017074_	auto
2	write_hold_n	spare_north_link2_35_oai22	Y	eco_link2_write_hold_n	-
2	write_hold	spare_north_link2_35_inv	A	eco_link2_write_hold_n	-
2	write_hold	spare_north_link2_35_inv	Y	eco_link2_write_hold	-
2	lock_count	spare_north_link2_31_nor2	A	net3244	auto
2	lock_count	spare_north_link2_31_nor2	B	eco_link2_hold_on	-
2	lock_count	spare_north_link2_31_nor2	Y	eco_link2_lock_count	-
2	lock_count_n	spare_north_link2_31_inv	A	eco_link2_lock_count	-
2	lock_count_n	spare_north_link2_31_inv	Y	eco_link2_lock_count_n	-
2	lock_count_n	_123852_	A	eco_link2_lock_count_n	-
2	lock_count_n	_124277_	B	eco_link2_lock_count_n	-
2	uncorr_count	spare_north_link2_34_nor2	A	_013995_	auto
2	uncorr_count	spare_north_link2_34_nor2	B	eco_link2_hold_on	-
2	uncorr_count	spare_north_link2_34_nor2	Y	eco_link2_uncorr_count	-
2	uncorr_count_n	spare_north_link2_30_inv	A	eco_link2_uncorr_count	-
2	uncorr_count_n	spare_north_link2_30_inv	Y	eco_link2_uncorr_count_n	-
2	uncorr_count_n	_117342_	A	eco_link2_uncorr_count_n	-
2	uncorr_count_n	_117344_	B	eco_link2_uncorr_count_n	-
2	corr_count	spare_north_link2_30_nor2	A	_013997_	auto
2	corr_count	spare_north_link2_30_nor2	B	eco_link2_hold_on	-
2	corr_count	spare_north_link2_30_nor2	Y	eco_link2_corr_count	-
2	corr_count_n	spare_north_link2_31_nand2	A	eco_link2_corr_count	-
2	corr_count_n	spare_north_link2_31_nand2	B	eco_link2_corr_count	-
2	corr_count_n	spare_north_link2_31_nand2	Y	eco_link2_corr_count_n	-
2	corr_count_n	_080066_	A	eco_link2_corr_count_n	-
2	corr_count_n	_080067_	A	eco_link2_corr_count_n	-
2	corr_count_n	_080068_	B1	eco_link2_corr_count_n	-
2	corr_count_n	_080068_	B2	eco_link2_corr_count_n	-
2	corr_count_n	_117340_	D	eco_link2_corr_count_n	-
2	corr_count_n	_117429_	B3	eco_link2_corr_count_n	-
2	read_bit	spare_north_link2_34_aoi22	A1	eco_link2_pend_hold	-
2	read_bit	spare_north_link2_34_aoi22	A2	eco_link2_hold_on	-
2	read_bit	spare_north_link2_34_aoi22	B1	_016910_	auto
2	read_bit	spare_north_link2_34_aoi22	B2	_016910_	auto
2	read_bit	spare_north_link2_34_aoi22	Y	eco_link2_read_bit	-
2	read_bit	_076509_	C	eco_link2_read_bit	-

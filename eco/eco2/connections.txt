# ECO 2 metal-only patch: pin connections applied to release 2.1's routed database
# instance pin net; a net that the database lacks is created

# HOLD_SEEN register (group spare_r6_c06)
spare_r6_c06_sdfrbpq_1 CLK clknet_leaf_341_clk
spare_r6_c06_sdfrbpq_1 RESET_B net18950
spare_r6_c06_sdfrbpq_1 D eco2_hold_seen_next
spare_r6_c06_sdfrbpq_1 Q eco2_hold_seen

# Set at an update point whose symbol is held (group spare_r7_c06)
# _033053_ is the frequency loop's update point and _051957_ the next state of
# LOOP_HOLD, which equals the held decision at an update point.
spare_r7_c06_mux2_1 S _033053_
spare_r7_c06_mux2_1 A1 _051957_
spare_r7_c06_mux2_1 X eco2_hold_set

# Clear by a STATUS write with bit 6 set; _030293_ is low on a STATUS write
spare_r6_c06_inv_1 A _030293_
spare_r6_c06_inv_1 Y eco2_status_write
spare_r6_c06_nand2_1 A eco2_status_write
spare_r6_c06_nand2_1 B u_apb_bridge.write_data[6]
spare_r6_c06_nand2_1 Y eco2_hold_keep
spare_r6_c06_a21o_1 A1 eco2_hold_seen
spare_r6_c06_a21o_1 A2 eco2_hold_keep
spare_r6_c06_a21o_1 B1 eco2_hold_set
spare_r6_c06_a21o_1 X eco2_hold_seen_next

# ID read: bits 0 and 1 flip, since 0x45435201 becomes 0x45435202
# _000551_ is the bridge request and _029962_ the ID address decode.
spare_r6_c06_nand2_2 A _000551_
spare_r6_c06_nand2_2 B _029962_
spare_r6_c06_nand2_2 Y eco2_id_read_n
spare_r6_c06_nor2_1 A eco2_id_read_n
spare_r6_c06_nor2_1 Y eco2_id_read
spare_r6_c06_xor2_1 A _044460_
spare_r6_c06_xor2_1 B eco2_id_read
spare_r6_c06_xor2_1 X eco2_read_data_0
u_regs.read_data[0]$_DFFE_PP0P_ D eco2_read_data_0
spare_r7_c06_xor2_1 A _044462_
spare_r7_c06_xor2_1 B eco2_id_read
spare_r7_c06_xor2_1 X eco2_read_data_1
u_regs.read_data[1]$_DFFE_PP0P_ D eco2_read_data_1

# STATUS read: bit 6 was 0, and now returns HOLD_SEEN
# _029911_ is the STATUS address decode.
spare_r6_c06_a21oi_1 A1 u_apb_bridge.request
spare_r6_c06_a21oi_1 A2 _029911_
spare_r6_c06_a21oi_1 Y eco2_status_read_n
spare_r6_c06_mux2_1 S eco2_status_read_n
spare_r6_c06_mux2_1 A0 eco2_hold_seen
spare_r6_c06_mux2_1 A1 _059443_
spare_r6_c06_mux2_1 X eco2_read_data_6
u_regs.read_data[6]$_DFFE_PP0P_ D eco2_read_data_6

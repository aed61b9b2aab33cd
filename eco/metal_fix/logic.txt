# Release 1.2 (STATUS[1] uncorrectable_seen, ID version 0x02) and release 1.3 (the counters' reset)
# in gates, for spare cells of the ECO top.
# A line a gate: its name, its master, then PIN=NET for each pin that it uses. NET is a net of the
# ECO top, a new net (metal_fix_*), or @INSTANCE/PIN for the net that now reaches that pin. The
# pins left out stay on their tie cells. Each rewire line moves a pin of the design to a new net.
# Gates are placed in this order, each on the free spare of its master that lies closest to the
# farthest of the nets that it joins, so the order sets which nets anchor a gate.

# Spares whose output pins the held wires shut in: the router found no access point to them
avoid spare_26_inv_1_1 spare_23_or2_1_0 spare_23_buf_1_0 spare_26_nor2_1_1

# Address decode at the APB ports. net6 is paddr[3] after its input buffer, _01423_ is low when
# paddr[11:4] and paddr[2:0] are all 0, net16 is pwrite and net14 psel after their buffers.
# pwdata[1] had no load, so it gets an input buffer of its own, as every port has.
addr3_n          sg13g2_inv_1     A=net6 Y=metal_fix_addr3_n
status_address   sg13g2_nor2_1    A=_01423_ B=metal_fix_addr3_n Y=metal_fix_status_address
status_write_n   sg13g2_nand2_1   A=net16 B=metal_fix_status_address Y=metal_fix_status_write_n
error_d          sg13g2_and2_1    A=@u_apb_regs.access_error$_DFF_P_/D B=metal_fix_status_write_n X=metal_fix_access_error_d
rewire u_apb_regs.access_error$_DFF_P_ D metal_fix_access_error_d
pwdata_1         sg13g2_buf_1     A=apb_pwdata[1] X=metal_fix_pwdata_1
clear_data_n     sg13g2_nand2_1   A=metal_fix_status_address B=metal_fix_pwdata_1 Y=metal_fix_clear_data_n
status_select_n  sg13g2_a21oi_1   A1=net14 A2=metal_fix_status_address Y=metal_fix_status_select_n
clear_n          sg13g2_or2_1     A=_05767_ B=metal_fix_clear_data_n X=metal_fix_clear_n

# Any uncorrectable codeword in the held count
none_low         sg13g2_nor2_1    A=u_event_sync.held_uncorrectable[0] B=u_event_sync.held_uncorrectable[1] Y=metal_fix_none_low
none_high        sg13g2_nor2_1    A=u_event_sync.held_uncorrectable[2] B=u_event_sync.held_uncorrectable[3] Y=metal_fix_none_high
any              sg13g2_nand2_1   A=metal_fix_none_low B=metal_fix_none_high Y=metal_fix_any

# The sticky bit. _01607_ is the counters' update, so the held count passes only through a mux
# that the update selects, as it does into the counters. A set beats a clear in the same cycle.
seen_d           sg13g2_mux2_2    A0=metal_fix_keep A1=metal_fix_set_or_keep S=_01607_ X=metal_fix_seen_d
seen             sg13g2_sdfrbpq_1 D=metal_fix_seen_d Q=metal_fix_seen
keep             sg13g2_and2_1    A=metal_fix_seen B=metal_fix_clear_n_relay X=metal_fix_keep
set_or_keep      sg13g2_or2_1     A=metal_fix_any B=metal_fix_keep X=metal_fix_set_or_keep

# Read data. _01478_ is high on a read of ID, which now gives version 0x02 in place of 0x01.
status_d         sg13g2_mux2_2    A0=@u_apb_regs.apb_prdata[1]$_DFF_P_/D A1=metal_fix_seen S=metal_fix_status_read X=metal_fix_prdata_1
rewire u_apb_regs.apb_prdata[1]$_DFF_P_ D metal_fix_prdata_1
version_8        sg13g2_mux2_2    A0=@u_apb_regs.apb_prdata[8]$_DFF_P_/D S=_01478_ X=metal_fix_prdata_8
rewire u_apb_regs.apb_prdata[8]$_DFF_P_ D metal_fix_prdata_8
version_9        sg13g2_or2_1     A=@u_apb_regs.apb_prdata[9]$_DFF_P_/D B=_01478_ X=metal_fix_prdata_9
rewire u_apb_regs.apb_prdata[9]$_DFF_P_ D metal_fix_prdata_9

# Between the decode and the read data, 400 um apart
clear_relay      sg13g2_mux2_2    A0=metal_fix_clear_n X=metal_fix_clear_n_relay
status_read      sg13g2_nor2_1    A=net16 B=metal_fix_status_select_n Y=metal_fix_status_read

# Release 1.3. rst_n now reaches the counters, the sticky bit and the crossing's APB end only
# through u_apb_cross_reset_sync, whose flops presetn alone clears and whose first stage takes
# rst_n. net84 is presetn and net85 rst_n after their input buffers.
rewire u_apb_cross_reset_sync.u_sync.first_stage$_DFF_PN0_ RESET_B net84
rewire u_apb_cross_reset_sync.u_sync.q$_DFF_PN0_ RESET_B net84
rewire u_apb_cross_reset_sync.u_sync.first_stage$_DFF_PN0_ D net85

# The crossing's held totals lose their reset. A spare inverter left on its tie cell holds
# RESET_B high for eight flops or fewer, within the fanout limit. rebuffer2464 drives held flops
# alone, so its input moves instead of its eight loads.
held_high_0      sg13g2_inv_1     Y=metal_fix_held_high_0
rewire u_event_sync.held_uncorrectable[0]$_DFFE_PN0P_ RESET_B metal_fix_held_high_0
rewire u_event_sync.held_framing[1]$_DFFE_PN0P_ RESET_B metal_fix_held_high_0
rewire u_event_sync.held_sum[2]$_DFFE_PN0P_ RESET_B metal_fix_held_high_0
rewire u_event_sync.held_uncorrectable[1]$_DFFE_PN0P_ RESET_B metal_fix_held_high_0
rewire u_event_sync.held_sum[3]$_DFFE_PN0P_ RESET_B metal_fix_held_high_0
rewire u_event_sync.held_sum[0]$_DFFE_PN0P_ RESET_B metal_fix_held_high_0
rewire u_event_sync.held_sum[1]$_DFFE_PN0P_ RESET_B metal_fix_held_high_0
rewire u_event_sync.held_framing[0]$_DFFE_PN0P_ RESET_B metal_fix_held_high_0
held_high_1      sg13g2_inv_1     Y=metal_fix_held_high_1
rewire u_event_sync.held_sum[4]$_DFFE_PN0P_ RESET_B metal_fix_held_high_1
rewire u_event_sync.held_out[0]$_DFFE_PN0P_ RESET_B metal_fix_held_high_1
rewire u_event_sync.held_uncorrectable[2]$_DFFE_PN0P_ RESET_B metal_fix_held_high_1
rewire u_event_sync.held_framing[2]$_DFFE_PN0P_ RESET_B metal_fix_held_high_1
rewire u_event_sync.held_uncorrectable[3]$_DFFE_PN0P_ RESET_B metal_fix_held_high_1
rewire u_event_sync.held_sum[5]$_DFFE_PN0P_ RESET_B metal_fix_held_high_1
rewire u_event_sync.held_out[1]$_DFFE_PN0P_ RESET_B metal_fix_held_high_1
rewire u_event_sync.held_in[0]$_DFFE_PN0P_ RESET_B metal_fix_held_high_1
held_high_2      sg13g2_inv_1     Y=metal_fix_held_high_2
rewire u_event_sync.held_in[1]$_DFFE_PN0P_ RESET_B metal_fix_held_high_2
rewire u_event_sync.held_sum[6]$_DFFE_PN0P_ RESET_B metal_fix_held_high_2
rewire u_event_sync.held_sum[10]$_DFFE_PN0P_ RESET_B metal_fix_held_high_2
rewire u_event_sync.held_sum[13]$_DFFE_PN0P_ RESET_B metal_fix_held_high_2
rewire u_event_sync.held_sum[12]$_DFFE_PN0P_ RESET_B metal_fix_held_high_2
rewire u_event_sync.held_sum[11]$_DFFE_PN0P_ RESET_B metal_fix_held_high_2
rewire rebuffer2464 A metal_fix_held_high_2

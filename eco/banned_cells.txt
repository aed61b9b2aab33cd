# Cells that the kit update bans, one a line
sg13g2_dlygate4sd1_1
sg13g2_dlygate4sd2_1
sg13g2_dlygate4sd3_1
sg13g2_xor2_1
sg13g2_xnor2_1
sg13g2_mux2_1
sg13g2_buf_16

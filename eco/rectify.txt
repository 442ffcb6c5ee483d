# Rectification of the registers that the saturation report changes, read by eco/cones.py --rectify
#
# Each changed register keeps release 1.1's data logic, and a patch gate joins the change to it:
# - a read of 0x002C (SAT_COUNT, index 11) loads the report's bit where release 1.1 loaded 0, so each of the
#   20 read-data bits of SAT_COUNT takes "old data OR (read access AND index 11 AND report bit)";
# - a read of STATUS (index 2) loads SATURATED into bit 11, which is also SAT_COUNT's bit of the valid count's
#   bit 3;
# - 0x002C is now a listed address, so a read or a register write there no longer sets the error flag:
#   "old data AND NOT (access AND index 11)".
# The rectified data of every changed register is checked against the reference netlist on 25 sets of random
# patterns when the cone file is made, and the ECO's netlist is proved equal to the reference and to the
# patched RTL by the equivalence checks.
#
# gate NAME MASTER OUTPUT PIN=SIGNAL...            a new gate, whose output is net:NAME
# patch REGISTER MASTER OUTPUT OLDPIN PIN=SIGNAL... a new gate between the register's start data net, on OLDPIN,
#                                                  and its D pin
# SIGNAL: reg:REGISTER/PIN, start:NET (a net of release 1.1's netlist) or net:NAME
#
# start:net15239 is the read access that enables the read-data and read-error registers, and start:net14961
# the register write access that loads the write-error register, both in release 1.1's netlist.

# A read of index 11 (0b01011) or of index 2 (0b00010) inside the register window, and a write of index 11
gate ar_zeros_11 sg13g2_nor3_1 Y A=reg:u_axi.ar_index[4]$_DFFE_PP_/Q B=reg:u_axi.ar_index[2]$_DFFE_PP_/Q C=reg:u_axi.ar_outside$_DFFE_PP_/Q
gate ar_index_11 sg13g2_and4_1 X A=reg:u_axi.ar_index[3]$_DFFE_PP_/Q B=reg:u_axi.ar_index[1]$_DFFE_PP_/Q C=reg:u_axi.ar_index[0]$_DFFE_PP_/Q D=net:ar_zeros_11
gate read_11 sg13g2_and2_1 X A=net:ar_index_11 B=start:net15239
gate ar_zeros_2 sg13g2_nor4_1 Y A=reg:u_axi.ar_index[4]$_DFFE_PP_/Q B=reg:u_axi.ar_index[3]$_DFFE_PP_/Q C=reg:u_axi.ar_index[2]$_DFFE_PP_/Q D=reg:u_axi.ar_index[0]$_DFFE_PP_/Q
gate ar_one_2 sg13g2_nor2b_1 Y A=reg:u_axi.ar_outside$_DFFE_PP_/Q B_N=reg:u_axi.ar_index[1]$_DFFE_PP_/Q
gate read_2 sg13g2_and3_1 X A=net:ar_zeros_2 B=net:ar_one_2 C=start:net15239
gate aw_zeros_11 sg13g2_nor3_1 Y A=reg:u_axi.aw_index[4]$_DFFE_PP_/Q B=reg:u_axi.aw_index[2]$_DFFE_PP_/Q C=reg:u_axi.aw_outside$_DFFE_PP_/Q
gate aw_index_11 sg13g2_and4_1 X A=reg:u_axi.aw_index[3]$_DFFE_PP_/Q B=reg:u_axi.aw_index[1]$_DFFE_PP_/Q C=reg:u_axi.aw_index[0]$_DFFE_PP_/Q D=net:aw_zeros_11
gate write_11 sg13g2_and2_1 X A=net:aw_index_11 B=start:net14961

# SAT_COUNT: saturated entries on bits 5:0, valid entries on bits 13:8, allocation number on bits 23:16
patch u_axi.read_data[0]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_saturated[0]$_DFFE_PP0P_/Q
patch u_axi.read_data[1]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_saturated[1]$_DFFE_PP0P_/Q
patch u_axi.read_data[2]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_saturated[2]$_DFFE_PP0P_/Q
patch u_axi.read_data[3]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_saturated[3]$_DFFE_PP0P_/Q
patch u_axi.read_data[4]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_saturated[4]$_DFFE_PP0P_/Q
patch u_axi.read_data[5]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_saturated[5]$_DFFE_PP0P_/Q
patch u_axi.read_data[8]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_valid[0]$_DFFE_PP0P_/Q
patch u_axi.read_data[9]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_valid[1]$_DFFE_PP0P_/Q
patch u_axi.read_data[10]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_valid[2]$_DFFE_PP0P_/Q
patch u_axi.read_data[12]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_valid[4]$_DFFE_PP0P_/Q
patch u_axi.read_data[13]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_valid[5]$_DFFE_PP0P_/Q
patch u_axi.read_data[16]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_number[0]$_DFFE_PP0P_/Q
patch u_axi.read_data[17]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_number[1]$_DFFE_PP0P_/Q
patch u_axi.read_data[18]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_number[2]$_DFFE_PP0P_/Q
patch u_axi.read_data[19]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_number[3]$_DFFE_PP0P_/Q
patch u_axi.read_data[20]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_number[4]$_DFFE_PP0P_/Q
patch u_axi.read_data[21]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_number[5]$_DFFE_PP0P_/Q
patch u_axi.read_data[22]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_number[6]$_DFFE_PP0P_/Q
patch u_axi.read_data[23]$_DFFE_PP_ sg13g2_a21o_1 X B1 A1=net:read_11 A2=reg:u_output.report_number[7]$_DFFE_PP0P_/Q

# Bit 11: SAT_COUNT's valid count bit 3 at index 11, STATUS SATURATED at index 2
gate bit_11_n sg13g2_a22oi_1 Y A1=net:read_11 A2=reg:u_output.report_valid[3]$_DFFE_PP0P_/Q B1=net:read_2 B2=reg:u_axi.status_saturated$_DFF_PP0_/Q
patch u_axi.read_data[11]$_DFFE_PP_ sg13g2_nand2b_1 Y A_N B=net:bit_11_n

# Error flags: index 11 is listed now
patch u_axi.read_error$_DFFE_PP_ sg13g2_nor2b_1 Y B_N A=net:read_11
patch u_axi.write_error$_DFFE_PP_ sg13g2_nor2b_1 Y B_N A=net:write_11

# Release 1.3 in metal: CTRL.HALT and revision 0x02 on the top of release 1.2
#
# gate SPARE MASTER PIN=NET ...   a spare and its new connections
# pin INSTANCE/PIN NET             an input of a placed cell moved to another net
# revision BIT VALUE               a revision bit moved to its other tie cell
#
# Nets that start with an underscore, and scan_chain_*, are nets of 1.2's
# final top. scan_chain_19_49 is the QN of the spare flop that holds HALT,
# so it carries HALT inverted, and it stays in its scan chain.

# HALT NEXT STATE (cluster spare_regfile_0)
# halt_next = lite_edge ? (control_write ? write_bits[2] : lite_reset_n & halt) : halt
# _05243_ is the register file's own ~control_write, _01549_ is write_bits[2]
# inverted, _01854_ is lite_reset_n inverted and _01853_ is lite_edge inverted.
gate spare_regfile_0_00 INVx1_ASAP7_75t_R A=_05243_ Y=halt_control_write
gate spare_regfile_0_01 INVx2_ASAP7_75t_R A=_01549_ Y=halt_bit_written
gate spare_regfile_0_05 NOR2x1_ASAP7_75t_R A=_01854_ B=scan_chain_19_49 Y=halt_kept
gate spare_regfile_0_12 OAI22x1_ASAP7_75t_R A1=_05243_ A2=halt_bit_written B1=halt_control_write B2=halt_kept Y=halt_loaded_n
gate spare_regfile_0_15 INVx1_ASAP7_75t_L A=_01853_ Y=halt_lite_edge
gate spare_regfile_0_11 AOI22x1_ASAP7_75t_R A1=halt_lite_edge A2=halt_loaded_n B1=_01853_ B2=scan_chain_19_49 Y=halt_next
gate spare_regfile_0_21 SDFHx1_ASAP7_75t_L D=halt_next QN=scan_chain_19_49

# CTRL READ, BIT 2 (cluster spare_regfile_0)
# The word decode reuses the read path's own terms: _05736_ is low only for
# read_word[1] = 1 and read_word[9:8] = 0, _05722_ is read_word[0] and _05759_
# is read_word[7:2] = 0. _05724_ is read_address_full, and _01940_ is the old
# next state of s_axil_rdata[2].
gate spare_regfile_0_17 NOR2x1_ASAP7_75t_L A=_05736_ B=_05722_ Y=read_control_low
gate spare_regfile_0_03 NAND2x1_ASAP7_75t_R A=read_control_low B=_05759_ Y=read_control_n
gate spare_regfile_0_06 NOR2x2_ASAP7_75t_R A=read_control_n B=scan_chain_19_49 Y=read_halt
gate spare_regfile_0_07 AND2x2_ASAP7_75t_R A=_05724_ B=read_halt Y=read_halt_taken
gate spare_regfile_0_08 OR2x2_ASAP7_75t_R A=_01940_ B=read_halt_taken Y=read_data_2
pin u_axil.s_axil_rdata\[2\]$_SDFFCE_PN0P_/D read_data_2

# HEADER HOLD (cluster spare_regfile_1)
# _01364_, _01365_, _01366_ and _00287_ are ERROR[0] to ERROR[3] inverted and _00321_ is
# ENABLE inverted. _18199_ turns the result back into the intake's enable.
gate spare_regfile_1_03 NAND2x1_ASAP7_75t_R A=_01364_ B=_01365_ Y=header_error_low
gate spare_regfile_1_16 NAND2x1_ASAP7_75t_L A=_01366_ B=_00287_ Y=header_error_high
gate spare_regfile_1_05 NOR2x1_ASAP7_75t_R A=header_error_low B=header_error_high Y=header_no_error
gate spare_regfile_1_17 NOR2x1_ASAP7_75t_L A=scan_chain_19_49 B=header_no_error Y=header_hold
gate spare_regfile_1_08 OR2x2_ASAP7_75t_R A=_00321_ B=header_hold Y=header_enable_n
pin _18199_/A header_enable_n

# REVISION 0x02
revision 0 0
revision 1 1

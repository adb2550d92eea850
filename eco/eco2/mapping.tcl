# ECO 2 on the routed database of release 1.3: CONTROL at 0x04 with display_hold, and version 3.
# Each spare line gives the spare, its function and its pins by the base netlist's names; nets
# named eco2_* are new. A move line takes one base pin from one net to another. A tie line names
# a group's tie net whose dont_touch is lifted, since used spares leave it. A register line names
# the RTL register that a spare flop implements.

# GROUP 16 (ring_clk): staged display_hold, its write decode and its read
spare spare_16_nor2_6   "address is 0x04"                    A=_014699_ B=_014687_ Y=eco2_address_4
spare spare_16_nand2_4  "CONTROL written, low"               A=net2989 B=eco2_address_4 Y=eco2_control_write_n
spare spare_16_inv_0    "CONTROL written"                    A=eco2_control_write_n Y=eco2_control_write
spare spare_16_inv_1    "staged display_hold"                A=spare_16_sdfh_14_qn Y=eco2_control
spare spare_16_aoi22_8  "written bit 0 or staged bit, low"   A1=eco2_control_write A2=net1263 B1=eco2_control_write_n B2=eco2_control Y=eco2_control_hold_n
spare spare_16_nor2_7   "cleared by the ring reset"          A=net5029 B=eco2_control_hold_n Y=eco2_control_next
spare spare_16_sdfh_14  "staged display_hold register"       D=eco2_control_next
register spare_16_sdfh_14 u_reg_ring.control_hold
spare spare_16_nand2_5  "CONTROL bit 0 read, low"            A=eco2_address_4 B=eco2_control Y=eco2_control_read_n
spare spare_16_inv_2    "CONTROL bit 0 read"                 A=eco2_control_read_n Y=eco2_control_read
spare spare_16_ao22_9   "read data bit 0"                    A1=_014945_ A2=_014945_ B1=eco2_read_enable B2=eco2_control_read Y=eco2_read_data_0
move {u_reg_ring.reg_out_data[0]$_DFF_P_} D _014945_ eco2_read_data_0
tie spare_16_low

# GROUP 27 (ring_clk logic): version 3 in CAPABILITY
spare spare_27_inv_0    "register read out of ring reset"    A=_014671_ Y=eco2_read_enable
spare spare_27_nor2_6   "address is 0x00"                    A=_014699_ B=_014702_ Y=eco2_address_0
spare spare_27_ao22_9   "read data bit 8"                    A1=_015024_ A2=_015024_ B1=eco2_read_enable B2=eco2_address_0 Y=eco2_read_data_8
move {u_reg_ring.reg_out_data[8]$_DFF_P_} D _015024_ eco2_read_data_8
tie spare_27_low

# GROUP 18: sent display_hold (ring_clk), and the next state of the active bit (clk_half)
spare spare_18_aoi22_8  "staged bit at a commit, else sent" A1=net6484 A2=spare_16_sdfh_14_qn B1=net13203 B2=spare_18_sdfh_14_qn Y=eco2_sent_next
spare spare_18_sdfh_14  "sent display_hold register"         D=eco2_sent_next
register spare_18_sdfh_14 u_reg_ring.commit_hold
spare spare_18_inv_0    "no commit taken"                    A=_023215_ Y=eco2_take_n
spare spare_18_ao22_9   "sent bit at a commit, else active, low" A1=_023215_ A2=spare_18_sdfh_14_qn B1=eco2_take_n B2=spare_34_sdfh_14_qn Y=eco2_hold_next_n
spare spare_18_nor2_6   "cleared by the functional reset"    A=net5035 B=eco2_hold_next_n Y=eco2_hold_next
tie spare_18_low

# GROUP 34 (clk_half): active display_hold and the decision
spare spare_34_sdfh_14  "active display_hold register"       D=eco2_hold_next
register spare_34_sdfh_14 u_reg_bridge.display_hold
spare spare_34_nor2_6   "no displayed frame"                 A=_000871_ B=_000870_ Y=eco2_display_none
spare spare_34_nor2_7   "decision holds D"                   A=spare_34_sdfh_14_qn B=eco2_display_none Y=eco2_hold
spare spare_34_inv_0    "decision does not hold"             A=eco2_hold Y=eco2_hold_n
spare spare_34_ao22_9   "decided buffer bit 1, low"          A1=eco2_hold A2=_000871_ B1=eco2_hold_n B2=_016381_ Y=eco2_decided_1_n
spare spare_34_aoi22_8  "decided buffer bit 0, low"          A1=eco2_hold A2=net13018 B1=eco2_hold_n B2=_016384_ Y=eco2_decided_0_n
spare spare_34_inv_1    "decided buffer bit 0"               A=eco2_decided_0_n Y=eco2_decided_0
move _057592_ B  _016384_ eco2_decided_0
move _057593_ B  _016384_ eco2_decided_0
move _057594_ A  _016384_ eco2_decided_0
move _057595_ B2 _016384_ eco2_decided_0
move _079830_ B  _016384_ eco2_decided_0
move _079831_ A1 _016384_ eco2_decided_0
move _057589_ A  _016381_ eco2_decided_1_n
move _057593_ A  _016381_ eco2_decided_1_n
move _057594_ B  _016381_ eco2_decided_1_n
tie spare_34_low

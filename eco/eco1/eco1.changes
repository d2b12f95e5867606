# ============================================================================
# eco1.changes : spare connections of FLAGS.SWITCHED and the ID revision
# ============================================================================
# net  NAME           : a new signal net
# cut  INST PIN       : the pin leaves its net
# join INST PIN NET   : the pin, on no net or cut above, joins NET
#
# Base nets of the top's final netlist, as the patch reads them:
#   _01183_   QN of u_crossing.cmd_wdata[3], so ~cmd_wdata[3]
#   _06064_   ~(rst_n & IDLE & cmd_valid & is_flags & cmd_write), the FLAGS clear enable
#   _06342_   ~switch_complete, the term that clears PENDING
#   net328    rst_n, a buffered leaf beside the cfg cluster
#   _04577_   ~(IDLE & is_flags), the FLAGS read select
#   _04609_   ~D of u_config.ans_rdata[3] in the base
#   _04335_   ~(local read & is_id), the ID read select
#   _04378_   the value that u_ahb_slave.ahb_hrdata[8] loads when enabled
#   _04382_   the value that u_ahb_slave.ahb_hrdata[9] loads when enabled

# ----------------------------------------------------------------------------
# New nets
# ----------------------------------------------------------------------------

net  eco1_clear_next
net  eco1_switched
net  eco1_switch_complete
net  eco1_switched_hold
net  eco1_switched_next
net  eco1_read_n
net  eco1_answer3
net  eco1_id_read
net  eco1_id8
net  eco1_id9

# ----------------------------------------------------------------------------
# cfg cluster: clear pulse of FLAGS.SWITCHED
# ----------------------------------------------------------------------------

# spare_cfg_flop_1 holds flags_clear[3], loaded with cmd_wdata[3] & enable
cut  spare_cfg_nor_0     A
join spare_cfg_nor_0     A   _01183_
cut  spare_cfg_nor_0     B
join spare_cfg_nor_0     B   _06064_
join spare_cfg_nor_0     Y   eco1_clear_next
cut  spare_cfg_flop_1    D
join spare_cfg_flop_1    D   eco1_clear_next

# ----------------------------------------------------------------------------
# cfg cluster: FLAGS.SWITCHED
# ----------------------------------------------------------------------------

# spare_cfg_flop_0 holds flags[3]:
# next = rst_n & switch_complete | switched & (rst_n & ~flags_clear[3])
cut  spare_cfg_inv_0     A
join spare_cfg_inv_0     A   spare_cfg_flop_0__qn
join spare_cfg_inv_0     Y   eco1_switched

cut  spare_cfg_xor_0     A
join spare_cfg_xor_0     A   _06342_
cut  spare_cfg_xor_0     B
join spare_cfg_xor_0     B   spare_cfg_tiehi
join spare_cfg_xor_0     Y   eco1_switch_complete

cut  spare_cfg_mux_0     A1
join spare_cfg_mux_0     A1  net328
cut  spare_cfg_mux_0     A2
join spare_cfg_mux_0     A2  spare_cfg_flop_1__qn
join spare_cfg_mux_0     Y   eco1_switched_hold

cut  spare_cfg_mux_1     A1
join spare_cfg_mux_1     A1  net328
cut  spare_cfg_mux_1     A2
join spare_cfg_mux_1     A2  eco1_switch_complete
cut  spare_cfg_mux_1     B1
join spare_cfg_mux_1     B1  eco1_switched
cut  spare_cfg_mux_1     B2
join spare_cfg_mux_1     B2  eco1_switched_hold
join spare_cfg_mux_1     Y   eco1_switched_next
cut  spare_cfg_flop_0    D
join spare_cfg_flop_0    D   eco1_switched_next

# ----------------------------------------------------------------------------
# cfg cluster: FLAGS read, bit 3
# ----------------------------------------------------------------------------

# ans_rdata[3] next = base | (IDLE & is_flags & switched), as
# NAND2(~base, ~(IDLE & is_flags) | ~switched). The NAND2 is the ahb
# cluster's, which stands 20 um from the answer register against 42 um for
# the cfg cluster's, because the base term is the answer's late arrival.
cut  spare_cfg_mux_2     A1
join spare_cfg_mux_2     A1  _04577_
cut  spare_cfg_mux_2     A2
join spare_cfg_mux_2     A2  spare_cfg_tiehi
cut  spare_cfg_mux_2     B1
join spare_cfg_mux_2     B1  spare_cfg_flop_0__qn
cut  spare_cfg_mux_2     B2
join spare_cfg_mux_2     B2  spare_cfg_tiehi
join spare_cfg_mux_2     Y   eco1_read_n

cut  spare_ahb_nand_0    A
join spare_ahb_nand_0    A   _04609_
cut  spare_ahb_nand_0    B
join spare_ahb_nand_0    B   eco1_read_n
join spare_ahb_nand_0    Y   eco1_answer3
cut  u_config.ans_rdata[3]$_DFF_P_ D
join u_config.ans_rdata[3]$_DFF_P_ D eco1_answer3

# ----------------------------------------------------------------------------
# ahb cluster: ID revision 0x02
# ----------------------------------------------------------------------------

# The revision bits change ahead of the register's load enable (AO32 _07979_
# and _07983_), because the ID select of the base is also true in states that
# load nothing.
# ahb_hrdata[8] value = base & ~(local read & is_id)
cut  spare_ahb_mux_0     A1
join spare_ahb_mux_0     A1  _04378_
cut  spare_ahb_mux_0     A2
join spare_ahb_mux_0     A2  _04335_
join spare_ahb_mux_0     Y   eco1_id8
cut  _07979_             A1
join _07979_             A1  eco1_id8

# ahb_hrdata[9] value = base | (local read & is_id)
cut  spare_ahb_inv_0     A
join spare_ahb_inv_0     A   _04335_
join spare_ahb_inv_0     Y   eco1_id_read

cut  spare_ahb_mux_1     A1
join spare_ahb_mux_1     A1  _04382_
cut  spare_ahb_mux_1     A2
join spare_ahb_mux_1     A2  spare_ahb_tiehi
cut  spare_ahb_mux_1     B1
join spare_ahb_mux_1     B1  eco1_id_read
cut  spare_ahb_mux_1     B2
join spare_ahb_mux_1     B2  spare_ahb_tiehi
join spare_ahb_mux_1     Y   eco1_id9
cut  _07983_             A1
join _07983_             A1  eco1_id9

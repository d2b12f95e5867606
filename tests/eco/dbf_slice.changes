# ============================================================================
# dbf_slice.changes : spare connections of the slice's trial ECO
# ============================================================================
# No function changes. The spare flop's QN drives only the scan input of the
# next flop in its chain, which functional mode (scan_en low) ignores, and
# both spare gates keep their outputs open.
#
# cut  INST PIN       : the pin leaves its net
# join INST PIN NET   : the pin, on no net or cut above, joins NET

# cfg cluster: flop D from the low tie to a NOR2 output beside the box
cut  spare_cfg_flop_0    D
join spare_cfg_flop_0    D   _31841_

# mac cluster: AO22 input A1 to an inverter output beside the box
cut  spare_mac_mux_0     A1
join spare_mac_mux_0     A1  _11895_

# filter cluster: NOR2 input A to an inverter output beside the box
cut  spare_filter_nor_0  A
join spare_filter_nor_0  A   _12261_

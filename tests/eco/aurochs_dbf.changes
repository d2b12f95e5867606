# ============================================================================
# aurochs_dbf.changes : spare connections of the top's trial ECO
# ============================================================================
# No function changes. The spare flop's QN drives only the scan input of the
# next flop in its chain, which functional mode (scan_en low) ignores, and
# both spare gates keep their outputs open.
#
# cut  INST PIN       : the pin leaves its net
# join INST PIN NET   : the pin, on no net or cut above, joins NET

# carrier cluster: flop D from the low tie to an OA22 output beside the box
cut  spare_carrier_flop_0  D
join spare_carrier_flop_0  D   _05073_

# slotmap cluster: AO22 input A1 to an inverter output beside the box
cut  spare_slotmap_mux_0   A1
join spare_slotmap_mux_0   A1  _05093_

# bcast cluster: NOR2 input A to an inverter output 7 um from the box
cut  spare_bcast_nor_0     A
join spare_bcast_nor_0     A   _06187_

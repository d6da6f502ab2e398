# ==============================================================================
# trial_top.edits
# Spare inverter pair as a buffer on a ring_clk net
# ==============================================================================

level top

# write_data_q[16] of the ring node drives its readout inverter and the next
# scan input. Only the inverter moves behind the pair of cluster c00, so the
# function and the chain stay as they are.
net      eco_trial_mid
net      eco_trial_out
connect  spare_c00_inv_0/A  _02127_
connect  spare_c00_inv_0/Y  eco_trial_mid
connect  spare_c00_inv_1/A  eco_trial_mid
connect  spare_c00_inv_1/Y  eco_trial_out
rewire   _10010_/A          _02127_  eco_trial_out

# ==============================================================================
# bad_top.edits
# One edit of each kind that the stage must refuse
# ==============================================================================

level top

add      spare_c00_inv_9  INVx2_ASAP7_75t_R
remove   _10013_
move     spare_c00_inv_2  30.000 14.310
resize   spare_c00_inv_2  INVx4_ASAP7_75t_R
connect  u_ring_node.write_data_q[16]$_DFFE_PP_/D  _02127_
connect  spare_c99_inv_0/A   _02127_
connect  spare_c00_inv_2/Z   _02127_
connect  spare_c00_inv_2/A   eco_no_such_net
rewire   u_ring_node.write_data_q[16]$_DFFE_PP_/D  _02127_  spare_low_c00_0
connect  spare_c00_inv_2/A   @u_ring_node.no_such_register/D
connect  spare_c00_inv_3/A   @ring_no_such_port

# Release 1.3 change plan on release 1.2's final database
# One row a pin: instance, pin, net after the change, net before it. The
# spares of group spare_g74 stand beside the output buffers of ahb_hrdata[0]
# and ahb_hrdata[3], which keep their places and drive the ports as before.
instance,pin,net,before
spare_g74_nor2_0,A,eco_010842,spare_g74_tie_net_1
spare_g74_nor2_0,B,_049338_,spare_g74_tie_net_1
spare_g74_nor2_0,Y,rel13_id_read,
spare_g74_inv_1,A,rel13_id_read,spare_g74_tie_net_0
spare_g74_inv_1,Y,rel13_id_read_n,
spare_g74_xnor2_0,A,eco_ahb_hrdata_0,spare_g74_tie_net_1
spare_g74_xnor2_0,B,rel13_id_read_n,spare_g74_tie_net_1
spare_g74_xnor2_0,Y,rel13_ahb_hrdata_0,
output9938,A,rel13_ahb_hrdata_0,eco_ahb_hrdata_0
spare_g74_nand2_0,A,_000898_,spare_g74_tie_net_1
spare_g74_nand2_0,B,_000899_,spare_g74_tie_net_1
spare_g74_nand2_0,Y,rel13_test_state,
spare_g74_inv_0,A,rel13_test_state,spare_g74_tie_net_0
spare_g74_inv_0,Y,rel13_test_state_n,
spare_g74_aoi21_0,A1,eco_010831,spare_g74_tie_net_1
spare_g74_aoi21_0,A2,rel13_test_state_n,spare_g74_tie_net_1
spare_g74_aoi21_0,B,eco_010823,spare_g74_tie_net_1
spare_g74_aoi21_0,Y,rel13_status_busy,
spare_g74_xor2_0,A,net9962,spare_g74_tie_net_1
spare_g74_xor2_0,B,rel13_status_busy,spare_g74_tie_net_1
spare_g74_xor2_0,Y,rel13_ahb_hrdata_3,
output9963,A,rel13_ahb_hrdata_3,net9962

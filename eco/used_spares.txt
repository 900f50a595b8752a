#==============================================================================
# used_spares.txt : spare cells that metal revision 1 connects
#==============================================================================
spare_c1r1_ao22x1_r_9
spare_c1r1_invx4_r_1
spare_c1r1_nor2x1_r_5
spare_c1r2_ao22x1_r_9
spare_c1r2_bufx4_r_3
spare_c1r2_invx4_r_1
spare_c1r2_nor2x1_r_5
spare_c1r3_ao22x1_r_9
spare_c1r3_invx4_r_1
spare_c1r3_nor2x1_r_5
spare_c1r4_ao22x1_r_9
spare_c1r4_invx4_r_1
spare_c1r4_nor2x1_r_5
spare_c1r5_bufx4_r_6
spare_c2r7_ao22x1_r_19
spare_c2r7_aoi21x1_r_14
spare_c2r7_bufx4_r_6
spare_c2r7_dffhqnx1_r_20
spare_c2r7_invx2_r_0
spare_c2r7_nor2x1_r_11
spare_c2r7_nor2x1_r_12
spare_c3r1_ao22x1_r_19
spare_c3r2_ao22x1_r_19
spare_c3r3_ao22x1_r_19
spare_c3r3_bufx4_r_6
spare_c3r4_ao22x1_r_19
spare_c3r5_ao22x1_r_19
spare_c3r5_invx2_r_0
spare_c3r5_nor2x1_r_11
spare_c3r6_bufx4_r_6
spare_c3r7_ao22x1_r_19
spare_c4r1_ao22x1_r_19
spare_c4r2_ao22x1_r_19
spare_c4r3_ao22x1_r_19
spare_c4r4_ao22x1_r_19
spare_c4r4_bufx4_r_6

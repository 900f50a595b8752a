#==============================================================================
# bad_resize.tcl : deliberate fault, a spare buffer resized
#==============================================================================
# Edits for make eco-checks-bad, which the metal-only stage must refuse.

set spare [eco_inst spare_c3r7_bufx2_r_4]
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

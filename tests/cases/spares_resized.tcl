# One spare inverter resized to drive 2
# Fails with: spare_10_inv_0 is sg13g2_inv_2, not sg13g2_inv_1
set inst [[ord::get_db_block] findInst spare_10_inv_0]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster sg13g2_inv_2]

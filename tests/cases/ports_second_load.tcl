# A second cell on an input port's net
# fails on: meets 2 cell pins
set block [ord::get_db_block]
set net [[$block findBTerm tin_i\[0\]] getNet]
set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] case_extra_load]
[$extra findITerm A] connect $net

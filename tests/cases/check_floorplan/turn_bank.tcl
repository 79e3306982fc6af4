# Partition with bank 1 turned

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set bank [$block findInst u_transpose_bank/u_bank1/u_macro]
$bank setPlacementStatus PLACED
$bank setOrient MX
write_db $::env(TARGET_DB)

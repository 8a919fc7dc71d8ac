# Moves member 10's SRAM from the high slot of the east column to the low
# one, where the slot rule puts no SRAM of that member, and writes a copy.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set sram [$block findInst {g_member[10].u_slice.u_sram.u_macro}]
if { $sram == "NULL" } {
  error "slot case: no SRAM of member 10"
}
set box [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setLocation [$box xMin] [expr { [$box yMin] - [$box dy] - 960 }]
$sram setPlacementStatus FIRM
write_db $::env(CHECK_BAD_DB)

# SCAN ENABLE TREE
# The functional SDC holds scan_en at 0, and repair skips a constant net, so
# the case is lifted here and scan_en gets its own buffer tree from the
# repair that follows. The setup repair after it sets the constant again.
unset_case_analysis [get_ports scan_en]

# SPARES FREED
# The spares stood FIRM through the main global placement. They are
# legalized with the rest from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
  }
}

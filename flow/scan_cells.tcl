# Scan flop lookup

# Return the scan twin of a flop master (sg13g2_dfrbp_1 to sg13g2_sdfrbp_1), or an empty string
proc scan_twin { master } {
  set name [$master getName]
  if { ![regexp {^(sg13g2_)(df\w+)$} $name -> prefix base] } {
    return ""
  }
  set twin [[ord::get_db] findMaster "${prefix}s${base}"]
  if { $twin == "NULL" } {
    return ""
  }
  return $twin
}

proc master_area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# Power grid

# Connect cell supplies, and the SRAMs' array supply to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with TopMetal1 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Run Metal5 straps along the middle of a row, 1.4 um wide, one net every 13 rows; a wider strap,
# or one over a rail, blocks the via stacks that feed the rails beside it
set block [ord::get_db_block]
set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / [$block getDbUnitsPerMicron] }]
add_pdn_stripe -grid core -layer Metal5 -width 1.4 -pitch [expr { 26 * $row_height }] \
  -offset [expr { 4.5 * $row_height }]

# Put a strap of each net within every 50 um, so that short rows between SRAMs reach both
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.0 -offset 10.0

# Drop the rails' via stacks four cuts wide. Read per um2 of cut, the LEF's 0.4 allows 14.4 uA through
# a Via1 to Via4 cut, and the sign-off's currents put up to 41.6 uA on one stack, which two cuts did not carry.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross each SRAM's Metal4 supply pins with Metal5 straps
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" && [lsearch -exact $srams [$master getName]] < 0 } {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 25.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

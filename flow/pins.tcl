# Pin placement by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Split a port name into its base and bit
proc port_key { name } {
  if { [regexp {^(\w+)\[(\d+)\]$} $name -> base bit] } {
    return [list $base $bit]
  }
  return [list $name -1]
}

# Order port names by their place in a list of bases, then by bit
proc order_ports { names bases } {
  set keyed {}
  foreach name $names {
    lassign [port_key $name] base bit
    lappend keyed [list [lsearch -exact $bases $base] $bit $name]
  }
  set by_bit [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $by_bit] { lindex $entry 2 }]
}

# Group the ports by edge and PHY
set frame_bases {rx_valid rx_ready rx_last rx_data tx_valid tx_ready tx_last tx_data}
set host_bases {cmd_valid cmd_ready cmd_data core_clk core_rst_n cpl_valid cpl_ready cpl_data}
set ahb_bases {hreadyout hresp hrdata hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready}
set scan_bases {scan_in scan_out scan_en test_mode}
array set phy_ports {}
set link_ports {}
set north {}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  lassign [port_key $name] base bit
  if { [lsearch -exact $frame_bases $base] >= 0 } {
    set phy [expr { [string match *_data $base] ? $bit / 32 : $bit }]
    lappend phy_ports($phy) $name
  } elseif { $base in {link_clk link_rst_n} } {
    lappend link_ports $name
  } elseif { [lsearch -exact $host_bases $base] >= 0 } {
    lappend north $name
  } elseif { [lsearch -exact $ahb_bases $base] >= 0 } {
    lappend west $name
  } elseif { [lsearch -exact $scan_bases $base] >= 0 } {
    lappend east $name
  } else {
    error "Pins: port $name belongs to no edge"
  }
}

# Build the south order: PHY 0 at the west end, the link clock and reset between PHY 3 and PHY 4
set phy_count [llength [array names phy_ports]]
set south {}
for { set phy 0 } { $phy < $phy_count } { incr phy } {
  if { $phy == $phy_count / 2 } {
    lappend south {*}[order_ports $link_ports {link_clk link_rst_n}]
  }
  lappend south {*}[order_ports $phy_ports($phy) $frame_bases]
}
set north [order_ports $north $host_bases]
set west [order_ports $west $ahb_bases]

# Interleave scan_in and scan_out by chain, with the enables in the middle
set chains [llength [lsearch -all -glob $east {scan_in*}]]
set east {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { $chain == $chains / 2 } {
    lappend east scan_en test_mode
  }
  lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# Spread an ordered list of pins evenly over a span of one edge, on the layer's track grid
proc spread_pins { names edge layer from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr { double([$tech_layer getWidth]) / $dbu }]
  set tracks [expr { $edge in {south north} ? [[$block findTrackGrid $tech_layer] getGridX] :
    [[$block findTrackGrid $tech_layer] getGridY] }]
  set pitch [expr { double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu }]
  set step [expr { ($to - $from) / [llength $names] }]
  set position [expr { $from + $step / 2.0 }]
  foreach name $names {
    set snapped [expr { round($position / $pitch) * $pitch }]
    switch $edge {
      south { set location [list $snapped 0] }
      north { set location [list $snapped [expr { double([$die yMax]) / $dbu }]] }
      west { set location [list 0 $snapped] }
      east { set location [list [expr { double([$die xMax]) / $dbu }] $snapped] }
    }
    set size [expr { $edge in {south north} ? [list $width 1.0] : [list 1.0 $width] }]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

# Place long edges over the core's width, short edges over the middle half of its height
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set quarter [expr { ($core_top - $core_bottom) / 4.0 }]
spread_pins $south south Metal4 $core_left $core_right
spread_pins $north north Metal4 $core_left $core_right
spread_pins $west west Metal3 [expr { $core_bottom + $quarter }] [expr { $core_top - $quarter }]
spread_pins $east east Metal3 [expr { $core_bottom + $quarter }] [expr { $core_top - $quarter }]

puts "Pins: [llength $south] south, [llength $north] north, [llength $west] west, [llength $east] east"

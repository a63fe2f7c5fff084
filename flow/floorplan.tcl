# Floorplan: outline, texel banks, rows, pins and scan flops

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Texel banks
# Lane k owns banks 0 and 1 (even texel y) in the north row and banks 2 and 3 in the south row,
# with even texel x to the west.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {lane[^0-9]*([0-9]+).*bank[^0-9]*([0-9]+)} [$inst getName] -> lane bank]} {
    error "floorplan: macro [$inst getName] names no lane and bank"
  }
  dict set banks $lane $bank $inst
}
set lanes [dict size $banks]
set macro [[lindex [dict values [dict get $banks 0]] 0] getMaster]
set macro_width [expr {double([$macro getWidth]) / $dbu}]
set macro_height [expr {double([$macro getHeight]) / $dbu}]

set halo 40.0
set lane_channel 80.0
set lane_gap 80.0
set lane_pitch [expr {2 * $macro_width + $lane_channel + $lane_gap}]
set site_width 0.48
set row_height 3.78

# Outline
# Utilization is the standard-cell area of the synthesized netlist with scan flops over the rows
# that the banks, their halos and the channels between them leave. Each bank row blocks its span
# over the depth of a bank and its halo, in whole rows. The core is sized for that utilization as
# a strip of 5:1, and is never narrower than a bank row with some logic at either end. The cell
# area in um2 is that of the netlist of commit 1d0fc20 with scan flops, measured at RTL freeze.
# A derivative gives its own netlist's area and its slot's aspect (FLOORPLAN_CELL_AREA,
# FLOORPLAN_ASPECT).
set cell_area [flow_setting FLOORPLAN_CELL_AREA 1213714.0]
set utilization 0.60
set aspect [flow_setting FLOORPLAN_ASPECT 5.0]
set end_margin 200.0

set bank_row_span [expr {$lanes * $lane_pitch - $lane_gap + 2 * $halo}]
set bank_row_depth [expr {ceil(($macro_height + $halo) / $row_height) * $row_height}]
set blocked_area [expr {2 * $bank_row_span * $bank_row_depth}]
set core_area [expr {$cell_area / $utilization + $blocked_area}]
set core_width [expr {max(sqrt($core_area * $aspect), $bank_row_span + 2 * $end_margin)}]
set core_sites [expr {int(ceil($core_width / $site_width))}]
set core_rows [expr {int(ceil($core_area / ($core_sites * $site_width) / $row_height))}]

# The core keeps a margin of about one row for the pins, and starts on the die's row grid.
set core_left [expr {5 * $site_width}]
set core_bottom $row_height
set core_right [expr {$core_left + $core_sites * $site_width}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set die_width [expr {$core_right + $core_left}]
set die_height [expr {$core_top + $row_height}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.0f um2 of rows blocked by the banks" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $blocked_area]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks on the cells' grid
# Sites are 0.48 um wide and rows nine tracks of 0.42 um tall, so the lower layers get both pitches
# and the cells' pins fall on tracks in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_signal_layers

# Bank rows
# The SRAM pins lie on the bottom edge of the LEF, so the north row stays R0 and the south row is
# mirrored (MX), and both face the middle band. Lane 1 is centred on the strip, with the pin
# channel between its banks on the centre line.
set centre_lane [expr {$lanes / 2}]
set centre_left [expr {$die_width / 2 - $macro_width - $lane_channel / 2}]
dict for {lane group} $banks {
  if {[dict size $group] != 4} {
    error "floorplan: lane $lane has [dict size $group] banks"
  }
  dict for {bank inst} $group {
    set x [expr {$centre_left + ($lane - $centre_lane) * $lane_pitch + ($bank % 2) * ($macro_width + $lane_channel)}]
    set x [expr {round($x / $site_width) * $site_width}]
    if {$bank < 2} {
      place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $macro_height}]] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
  }
}

# Rows, with a halo round every bank
# The halos also close the channels between banks, which only wires pass.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 10

# Gaps between the banks of one row, west to east, as {left right} in um
proc row_gaps {banks bank_pair left right} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set edges {}
  dict for {lane group} $banks {
    foreach bank $bank_pair {
      set box [[dict get $group $bank] getBBox]
      lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
  set gaps {}
  set x $left
  foreach edge [lsort -real -index 0 $edges] {
    lappend gaps [list $x [lindex $edge 0]]
    set x [lindex $edge 1]
  }
  lappend gaps [list $x $right]
  return $gaps
}
set north_gaps [row_gaps $banks {0 1} $core_left $core_right]
set south_gaps [row_gaps $banks {2 3} $core_left $core_right]

# Pins by edge
# Wires from the north and south pins reach the middle band through the channels between banks,
# so those pins keep a few um from the banks' edges.
proc pin_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return $names
}
proc pixel_bits {lane} {
  set bits {}
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend bits "pix_data\[$bit\]"
  }
  return $bits
}
proc channel_region {edge gap} {
  lassign $gap left right
  return "$edge:[expr {$left + 5}]-[expr {$right - 5}]"
}
set band_bottom [expr {$core_bottom + $macro_height + $halo}]
set band_top [expr {$core_top - $macro_height - $halo}]

# Span input, paint clock and reset in the centre channel of the north row
set centre_channel [lindex $north_gaps [expr {2 * $centre_lane + 1}]]
set_io_pin_constraint -region [channel_region top $centre_channel] \
  -pin_names [concat [pin_names span_*] [pin_names {clk rst_n scan_en test_mode}]]

# Pixels of lane k in the channel between its south banks, handshake with the centre lane
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names [concat [pin_names "pix_mask\[$lane\]"] [pixel_bits $lane]]
  if {$lane == $centre_lane} {
    lappend names pix_valid pix_ready
  }
  set_io_pin_constraint -region [channel_region bottom [lindex $south_gaps [expr {2 * $lane + 1}]]] -pin_names $names
}

# AXI on the west edge and the ring on the east edge, both across the middle band
set_io_pin_constraint -region "left:$band_bottom-$band_top" -pin_names [pin_names axi_*]
set_io_pin_constraint -region "right:$band_bottom-$band_top" -pin_names [pin_names ring_*]

# Scan chains
# Chain k of the paint clock covers the k-th of 15 slices of the strip west to east, and its ports
# sit in the north gap nearest that slice, other than the centre channel, which the span bus
# fills. Chain 15 on the ring clock ends in the east zone.
set paint_chains 15
set paint_right [lindex [lindex $north_gaps end] 0]
set windows {}
for {set chain 0} {$chain < $paint_chains} {incr chain} {
  set middle [expr {$core_left + ($chain + 0.5) * ($paint_right - $core_left) / $paint_chains}]
  set nearest ""
  foreach gap $north_gaps {
    if {$gap eq $centre_channel} continue
    lassign $gap left right
    set distance [expr {$middle < $left ? $left - $middle : ($middle > $right ? $middle - $right : 0)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $gap
      set best $distance
    }
  }
  dict lappend windows $nearest "scan_in\[$chain\]" "scan_out\[$chain\]"
}
dict lappend windows [lindex $north_gaps end] "scan_in\[$paint_chains\]" "scan_out\[$paint_chains\]"
dict for {gap names} $windows {
  set_io_pin_constraint -region [channel_region top $gap] -pin_names $names
}

# Buses in bit order
foreach bus {span_data axi_araddr axi_rdata ring_in_data ring_out_data} {
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary [pin_names "$bus\[*\]"]]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set_io_pin_constraint -group -order -pin_names [pixel_bits $lane]
}

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -corner_avoidance 10

# Pins of a frozen layout
# A later revision puts every pin where the frozen layout has it, since the placer above also
# weighs the netlist (FLOORPLAN_PINS, place_pin commands written from that layout's DEF).
if {[info exists ::env(FLOORPLAN_PINS)] && $::env(FLOORPLAN_PINS) ne ""} {
  source $::env(FLOORPLAN_PINS)
}

# Channel mouths
# The wires from the pins fan out where a channel between banks opens into the middle band, so
# cells there are held to half density over the depth of a halo.
foreach gap [lrange $north_gaps 1 end-1] {
  lassign $gap left right
  create_blockage -region [list [expr {$left - $halo}] [expr {$band_top - $halo}] [expr {$right + $halo}] $band_top] -max_density 50
}
foreach gap [lrange $south_gaps 1 end-1] {
  lassign $gap left right
  create_blockage -region [list [expr {$left - $halo}] $band_bottom [expr {$right + $halo}] [expr {$band_bottom + $halo}]] -max_density 50
}

# Scan flops before the grid, since the replacement fails once the grid is built
replace_scan_flops scan_en

save_stage 1_floorplan

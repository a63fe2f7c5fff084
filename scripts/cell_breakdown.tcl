# Placed cells and their area by class and by unit, from a final database

if {![file exists $::env(BREAKDOWN_DB)]} {
  error "cell_breakdown: no database $::env(BREAKDOWN_DB)"
}
read_db $::env(BREAKDOWN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that synthesis made
set synthesized {}
set netlist [open $::env(BREAKDOWN_SYNTH)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)} $line -> master name]} {
    dict set synthesized $name 1
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  error "cell_breakdown: no cell in $::env(BREAKDOWN_SYNTH)"
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_sequential {inst} {
  regexp {^sg13g2_(s?df|dlh|dll|s?lgcp|sighold)} [[$inst getMaster] getName]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight]}
}

proc count_of {dictionary key} {
  expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : 0}
}

proc is_clock_tree {inst} {
  expr {[is_buffer $inst] && [regexp {^(clk_tap|clk_branch_|clk_root|clk_early|clk_wide|clk_bank|ring_gate_clk|clkbuf_)} [plain_name $inst]]}
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Unit of the RTL that a cell's name gives: the top, a shared unit, or a lane's unit
proc name_unit {name} {
  set path [lrange [split $name .] 0 end-1]
  if {![llength $path]} {
    return top
  }
  if {[string match {g_lane\[*\]} [lindex $path 0]]} {
    set depth [expr {[lindex $path 1] eq "u_lane" ? 3 : 2}]
    return [regsub {\[[0-9]+\]$} [join [lrange $path 0 $depth-1] .] ""]
  }
  return [lindex $path 0]
}

# Where a net comes from, behind buffers and inverters: {port NAME}, {cell INST} or {none}
set ::sources {}
proc net_source {net} {
  set name [$net getName]
  if {[dict exists $::sources $name]} {
    return [dict get $::sources $name]
  }
  set source none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs [signal_iterms $inst Input]
    if {[is_buffer $inst] && ![is_clock_tree $inst] && [llength $inputs] == 1} {
      set source [net_source [[lindex $inputs 0] getNet]]
    } else {
      set source [list cell $inst]
    }
  }
  dict set ::sources $name $source
  return $source
}

# Units that a net serves, through buffers, inverters and cells whose names give no unit
set ::served {}
proc net_units {net} {
  set name [$net getName]
  if {[dict exists $::served $name]} {
    return [dict get $::served $name]
  }
  dict set ::served $name {}
  set units {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend units ports
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend units {*}[cell_units [$iterm getInst]]
    }
  }
  set units [lsort -unique $units]
  dict set ::served $name $units
  return $units
}

proc cell_units {inst} {
  set name [plain_name $inst]
  if {[is_spare $inst]} {
    return spares
  }
  if {[string first . $name] >= 0 || [dict exists $::synthesized $name] || [[$inst getMaster] isBlock]} {
    return [list [name_unit $name]]
  }
  set units {}
  foreach iterm [signal_iterms $inst Output] {
    lappend units {*}[net_units [$iterm getNet]]
  }
  return $units
}

proc unit_label {units} {
  switch [llength $units] {
    0 { return "no loads" }
    1 { return [lindex $units 0] }
    default { return "several units" }
  }
}

# Database totals, and the first number that buffer_ports gave
# The resizer numbers every cell it makes from one counter. The timing-driven global placement
# repairs slew and load on its own and names those buffers rebuffer, as the setup repair does,
# so a rebuffer numbered below the port buffers, which come next, is one of them. A rebuffer of
# the placement script's own repair_design would come later and count as setup repair.
set database_cells 0
set database_area 0
set first_port_buffer ""
foreach inst [$block getInsts] {
  incr database_cells
  incr database_area [cell_area $inst]
  if {[regexp {^(input|output)([0-9]+)$} [plain_name $inst] -> kind number]} {
    if {$first_port_buffer eq "" || $number < $first_port_buffer} {
      set first_port_buffer $number
    }
  }
}
if {$first_port_buffer eq ""} {
  error "cell_breakdown: no port buffer in the database"
}

# Class of each cell
# Spare cells, and the tie cells that hold only their pins, count apart from the cells that serve
# the function.
set classes {
  spares "spare cells"
  spare_ties "tie cells of spares alone"
  logic "logic of the RTL"
  rebuilt "setup repair, rebuilt logic"
  flops "scan flops"
  gates "clock gates"
  ties "tie cells"
  tree "clock tree"
  ports "port buffers"
  scan "buffers on scan enable and test mode"
  resets "buffers on resets"
  constants "repair on constants"
  io "repair on port nets"
  hold "hold repair"
  setup "setup repair"
  slew "slew and load repair"
  macros "SRAM macros"
}
set physical {CORE_SPACER fillers CORE_WELLTAP taps CORE_ANTENNACELL "antenna diodes"}
set scan_ports {scan_en test_mode}
set reset_ports {rst_n ring_rst_n}

# A reset comes from its port, from a synchronizer's scan bypass, which takes the port's reset
# in test mode, or from a register kept for a reset (rst_both_n).
proc reset_source {inst} {
  if {[is_sequential $inst]} {
    return [regexp {(^|\.)rst_\w*\$} [plain_name $inst]]
  }
  foreach iterm [signal_iterms $inst Input] {
    set source [net_source [$iterm getNet]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $::reset_ports} {
      return 1
    }
  }
  return 0
}

proc repair_class {inst prefix number} {
  lassign [net_source [[lindex [signal_iterms $inst Input] 0] getNet]] kind source
  if {$kind eq "port" && $source in $::scan_ports} {
    return scan
  }
  if {($kind eq "port" && $source in $::reset_ports) || ($kind eq "cell" && [reset_source $source])} {
    return resets
  }
  if {$kind eq "cell" && [regexp {^sg13g2_tie} [[$source getMaster] getName]]} {
    return constants
  }
  set outputs [signal_iterms $inst Output]
  if {$kind eq "port" || ([llength $outputs] && [net_units [[lindex $outputs 0] getNet]] eq "ports")} {
    return io
  }
  if {$prefix eq "hold"} {
    return hold
  }
  if {$prefix eq "rebuffer" && $number > $::first_port_buffer} {
    return setup
  }
  return slew
}

proc is_spare {inst} {
  string match spare_* [plain_name $inst]
}

proc spare_tie {inst} {
  set loads 0
  foreach iterm [signal_iterms $inst Output] {
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {![is_spare [$load getInst]]} {
        return 0
      }
      incr loads
    }
  }
  expr {$loads > 0}
}

proc cell_class {inst} {
  set master [$inst getMaster]
  set name [plain_name $inst]
  if {[$master isBlock]} {
    return macros
  }
  if {[is_spare $inst]} {
    return spares
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]] && [spare_tie $inst]} {
    return spare_ties
  }
  if {[regexp {^sg13g2_sdf} [$master getName]]} {
    return flops
  }
  if {[$master getName] eq "sg13g2_slgcp_1"} {
    return gates
  }
  if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
    return ties
  }
  if {[is_clock_tree $inst]} {
    return tree
  }
  if {[regexp {^(input|output)[0-9]+$} $name] && [is_buffer $inst]} {
    return ports
  }
  if {[dict exists $::synthesized $name] && ![is_sequential $inst]} {
    return logic
  }
  if {[regexp {^remap[0-9]+$} $name] && ![is_sequential $inst]} {
    return rebuilt
  }
  if {[regexp {^(rebuffer|fanout|load_slew|max_cap|hold)([0-9]+)$} $name -> prefix number] && [is_buffer $inst]} {
    return [repair_class $inst $prefix $number]
  }
  if {[regexp {_tree_L[0-9]+_[0-9]+$} $name] && [is_buffer $inst]} {
    return [repair_class $inst planned 0]
  }
  error "cell_breakdown: $name ([$master getName]) falls into no class"
}

set counts {}
set areas {}
set unit_counts {}
set unit_areas {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {[dict exists $physical $type]} {
    set class [dict get $physical $type]
  } else {
    if {![$inst isPlaced]} {
      error "cell_breakdown: [plain_name $inst] is not placed"
    }
    set class [cell_class $inst]
    set unit [unit_label [cell_units $inst]]
    dict incr unit_counts [list $unit $class]
    dict incr unit_areas $unit [cell_area $inst]
  }
  dict incr counts $class
  dict incr areas $class [cell_area $inst]
}

# Totals against the database
set placed_cells 0
set placed_area 0
foreach {class label} $classes {
  incr placed_cells [count_of $counts $class]
  incr placed_area [count_of $areas $class]
}
set standard_area [expr {$placed_area - [count_of $areas macros]}]
set all_cells $placed_cells
set all_area $placed_area
foreach {type class} $physical {
  incr all_cells [count_of $counts $class]
  incr all_area [count_of $areas $class]
}
if {$all_cells != $database_cells || $all_area != $database_area} {
  error "cell_breakdown: the classes hold $all_cells cells of $all_area dbu2, the database $database_cells of $database_area dbu2"
}

# Table by class
set um2 [expr {1.0 / $dbu / $dbu}]
set out [open $::env(BREAKDOWN_OUT) w]
puts $out "Placed cells of $::env(BREAKDOWN_DB) by class, written by scripts/cell_breakdown.tcl"
puts $out ""
puts $out [format "%-38s %-10s %8s %12s %8s" class key cells "area um2" share]
foreach {class label} $classes {
  set area [count_of $areas $class]
  set share [expr {$class eq "macros" ? "" : [format "%.1f%%" [expr {100.0 * $area / $standard_area}]]}]
  puts $out [format "%-38s %-10s %8d %12.1f %8s" $label $class [count_of $counts $class] [expr {$area * $um2}] $share]
}
puts $out [format "%-38s %-10s %8d %12.1f" "placed cells" "" $placed_cells [expr {$placed_area * $um2}]]
set spare_cells [expr {[count_of $counts spares] + [count_of $counts spare_ties]}]
set spare_area [expr {[count_of $areas spares] + [count_of $areas spare_ties]}]
puts $out [format "%-38s %-10s %8d %12.1f" "placed cells without spares" "" [expr {$placed_cells - $spare_cells}] \
  [expr {($placed_area - $spare_area) * $um2}]]
puts $out [format "%-38s %-10s %8d %12.1f" "standard cells without spares" "" \
  [expr {$placed_cells - $spare_cells - [count_of $counts macros]}] [expr {($standard_area - $spare_area) * $um2}]]
foreach {type class} $physical {
  puts $out [format "%-38s %-10s %8d %12.1f" $class "" [count_of $counts $class] [expr {[count_of $areas $class] * $um2}]]
}
puts $out [format "%-38s %-10s %8d %12.1f" database "" $database_cells [expr {$database_area * $um2}]]
puts $out ""
puts $out "The share is of the standard cells' area ([format %.1f [expr {$standard_area * $um2}]] um2), macros aside."

# Table by unit
# A cell whose name gives no unit counts for the unit of the loads that it serves.
puts $out ""
puts $out "Placed cells by unit: the cells of each class by its key, then all cells and their area"
puts $out ""
set header [format "%-30s" unit]
foreach {class label} $classes {
  append header [format " %[expr {max(5, [string length $class])}]s" $class]
}
puts $out "$header [format {%7s %11s} cells {area um2}]"
foreach unit [lsort -dictionary [dict keys $unit_areas]] {
  set line [format "%-30s" $unit]
  set cells 0
  foreach {class label} $classes {
    set count [count_of $unit_counts [list $unit $class]]
    append line [format " %[expr {max(5, [string length $class])}]d" $count]
    incr cells $count
  }
  puts $out "$line [format {%7d %11.1f} $cells [expr {[dict get $unit_areas $unit] * $um2}]]"
}
close $out
puts "cell_breakdown: $placed_cells placed cells of [format %.1f [expr {$placed_area * $um2}]] um2 in [dict size $unit_areas] units"

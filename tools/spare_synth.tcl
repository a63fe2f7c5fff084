# Synthesis of a metal change's new logic onto the types of the layout's spare cells alone

read_liberty $::env(SLOW_LIB)

# Every other cell of the library is barred
set barred {}
foreach cell [get_lib_cells *] {
  if {[lsearch -exact $::env(SPARE_TYPES) [get_name $cell]] < 0} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred

read_rtl -top $::env(SPARE_TOP) {*}$::env(SPARE_RTL)
link_design

# The logic has no clock. SPARE_PERIOD, if given, times it from its inputs to its output in that
# many ns; without it the logic is built for area and takes as few spares as it can.
if {[info exists ::env(SPARE_PERIOD)] && $::env(SPARE_PERIOD) ne ""} {
  synthesize -period $::env(SPARE_PERIOD)
} else {
  synthesize -goal area
}

report_cell_usage > $::env(SPARE_REPORTS)/cells.rpt
write_netlist -flat $::env(SPARE_NETLIST)

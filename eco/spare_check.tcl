# Every spare that the change took was free in the layout that it started from

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] spare_rule.tcl]
set block [ord::get_db_block]

set taken 0
set flops 0
set faults 0
set file [open $::env(ECO_WORK)/spares_used.txt]
while {[gets $file name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "eco: spare $name is not in the starting layout"
    incr faults
    continue
  }
  incr taken
  set reason [spare_taken $inst]
  if {$reason ne ""} {
    puts "eco: spare $name was not free: $reason"
    incr faults
  }
  if {[spare_is_flop $inst]} {
    incr flops
    set clock [spare_clock $inst]
    puts "eco: spare flop $name on [expr {[llength $clock] ? [lindex $clock 0] : "no clock port"}], output [[[$inst findITerm Q] getNet] getName]"
  }
}
close $file
if {!$taken || $faults} {
  error "eco: $faults of $taken spares taken were not free"
}
puts "eco: all $taken spares taken were free, $flops of them flops"

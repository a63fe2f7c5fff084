# Starting layout with a fault for the spare check: the first spare flop that the change took
# also drives an input of a free spare gate, beside the next scan input of its chain

source [file join [file dirname [info script]] .. .. flow setup.tcl]
set block [ord::get_db_block]

set file [open $::env(ECO_WORK)/spares_used.txt]
set flop ""
while {[gets $file name] >= 0} {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
}
close $file
if {$flop eq ""} {
  error "spare fault: the change took no spare flop"
}
set output [[$flop findITerm Q] getNet]
set load ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && [string match spare_* [$inst getName]]
      && [[$inst findITerm Y] getNet] eq "NULL"} {
    set load [$inst findITerm A]
    break
  }
}
[$load getInst] setDoNotTouch 0
foreach net [list [$load getNet] $output] {
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
$load disconnect
$load connect $output
puts "spare fault: [$flop getName]/Q on [$output getName] also drives [[$load getInst] getName]/A"
write_db $::env(FAULT_DB)

# The rerouted nets' entries from the route take the place of theirs in the patched DEF, and the
# result becomes the database of the metal change. Every other line of the patched DEF, and with
# it every other net's wiring, stays as the final revision wrote it.

set work $::env(ECO_WORK)

set kind [dict create]
set file [open $work/rerouted_nets.txt]
while {[gets $file line] >= 0} {
  dict set kind {*}[split $line " "]
}
close $file

# Lines of the nets of a DEF's NETS section that the names given hold
proc net_entries {path names} {
  set entries [dict create]
  set in [open $path]
  set section ""
  set name ""
  while {[gets $in line] >= 0} {
    regexp {^(NETS|END NETS)} $line -> section
    if {$section ne "NETS"} continue
    regexp {^\s*- (\S+)} $line -> name
    if {[dict exists $names $name]} {
      dict lappend entries $name $line
    }
  }
  close $in
  return $entries
}

set routed [net_entries $work/routed.def $kind]
dict for {name type} $kind {
  if {![dict exists $routed $name]} {
    error "eco: the route's DEF has no entry for $name"
  }
}

set in [open $work/patched.def]
set out [open $work/spliced.def w]
set section ""
set name ""
set spliced 0
while {[gets $in line] >= 0} {
  regexp {^(NETS|END NETS)} $line -> section
  if {$section eq "NETS" && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $routed $name]} {
    foreach routed_line [dict get $routed $name] {
      puts $out $routed_line
    }
    incr spliced
  }
  if {$section eq "NETS" && [dict exists $routed $name]} continue
  puts $out $line
}
close $in
close $out
if {$spliced != [dict size $kind]} {
  error "eco: $spliced of [dict size $kind] rerouted nets spliced"
}
puts "eco: $spliced rerouted nets spliced into the patched DEF"

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $work/spliced.def
write_db $work/spliced.odb

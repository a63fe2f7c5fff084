# Feed points of the supplies for the sign-off's drop analysis, as TOML lines of its [power] table
#
# The chip feeds the block from horizontal TopMetal2 straps that cross the block's vertical
# TopMetal1 stripes. The straps come in pairs of VDD and VSS, one pair every FEED_PITCH um from
# FEED_FIRST um above the die's lower edge, with the VSS strap FEED_GAP um above the VDD strap.
# Each crossing of a strap with a stripe of its own net is one feed point, at the stripe's centre.

read_db $::env(FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch $::env(FEED_PITCH)
set first $::env(FEED_FIRST)
set gap $::env(FEED_GAP)
set layer TopMetal1
set file [open $::env(FEED_OUT) w]
puts $file "# Feed points at TopMetal2 straps every $pitch um (pairs from $first um, VSS $gap um above VDD),"
puts $file "# written by scripts/feed_points.tcl"

foreach {name offset} [list VDD [expr {-$gap / 2.0}] VSS [expr {$gap / 2.0}]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts stderr "feed_points: no net $name"
    exit 1
  }

  # Stripes of the net on the layer, as {x bottom top} in um
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {[$box getDX] >= [$box getDY]} continue
      lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {![llength $stripes]} {
    puts stderr "feed_points: $name has no stripes on $layer"
    exit 1
  }

  # Crossings with the straps of the net
  set points {}
  for {set y [expr {$first + $offset}]} {$y < double([$die yMax]) / $dbu} {set y [expr {$y + $pitch}]} {
    foreach stripe [lsort -real -index 0 $stripes] {
      lassign $stripe x bottom top
      if {$y >= $bottom && $y <= $top} {
        lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
      }
    }
  }
  puts stderr "feed_points: $name [llength $stripes] stripes, [llength $points] feed points"
  set lines {}
  for {set index 0} {$index < [llength $points]} {incr index 6} {
    lappend lines "  [join [lrange $points $index [expr {$index + 5}]] {, }]"
  }
  puts $file "sources.$name = \[\n[join $lines ",\n"],\n\]"
}
close $file

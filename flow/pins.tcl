# Pin placement

# read the pin order: north west to east, west north to south
set pin_file $::env(PINS)
set edges [dict create north {} west {}]
set order [open $pin_file]
while {[gets $order line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge layer name
  dict lappend edges $edge [list $name $layer]
}
close $order

# Spread pins evenly along one stretch of an edge, on the layer's tracks and clear of
# supply straps on that layer. Pins keep their order, at least two tracks apart.
proc place_edge {pins edge from to} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer_name [lindex $pins 0 1]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge eq "north"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [lreverse [$grid getGridY]]
  }

  # supply shapes on the pin layer, widened by one track
  set pitch [$layer getPitch]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$edge eq "north"} {
          lappend blocked [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        }
      }
    }
  }

  set count [llength $pins]
  set step [expr {($to - $from) * $dbu / double($count - 1)}]
  set track 0
  set first ""
  set last ""
  set width [$layer getWidth]
  set depth [expr {round(0.3 * $dbu)}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $pins $index] name layer_name
    set target [expr {$from * $dbu + $index * $step}]

    # next free track at or past the target
    while {$track < [llength $tracks]} {
      set position [lindex $tracks $track]
      set ahead [expr {$edge eq "north" ? $position >= $target : $position <= $target}]
      set spaced [expr {$last eq "" || abs($position - $last) >= 2 * $pitch}]
      set free 1
      foreach range $blocked {
        if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} {
          set free 0
        }
      }
      if {$ahead && $spaced && $free} {
        break
      }
      incr track
    }
    if {$track >= [llength $tracks]} {
      error "pins: no track left on the $edge edge for $name"
    }
    set last [lindex $tracks $track]
    if {$first eq ""} {
      set first $last
    }

    if {$edge eq "north"} {
      set location [list [expr {$last / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
      set size [list [expr {$width / double($dbu)}] [expr {$depth / double($dbu)}]]
    } else {
      set location [list [expr {[$die xMin] / double($dbu)}] [expr {$last / double($dbu)}]]
      set size [list [expr {$depth / double($dbu)}] [expr {$width / double($dbu)}]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" $count $edge [expr {$first / double($dbu)}] [expr {$last / double($dbu)}]]
}

# wide buses across the north edge, 2 um in from each corner
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
place_edge [dict get $edges north] north 2.0 [expr {$die_width - 2.0}]

# register, test, clock and reset pins on the west edge, above the macro band
place_edge [dict get $edges west] west 158.0 90.0

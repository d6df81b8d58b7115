# Macro placement

# Every macro stands in the south band, flush with the core's south edge. Fakeram pins
# are all on the west side, so macros are mirrored in pairs about a channel that both
# pin sides face, and the pinless sides abut.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fakeram pins lie on a 0.048 um grid from the macro's origin, so the band starts on the
# first multiple of the M4 track pitch at or above the core's edge, 18 nm up. Off that
# grid the detailed router fails to reach some macro pins (DRT-0255).
set m4_pitch 0.048
set edge [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]
set bottom [expr {ceil($edge / $m4_pitch - 1e-6) * $m4_pitch}]

# The lowest pin of a macro lies 48 nm above its bottom edge, closer than the 72 nm
# that M4 keeps from the wide blockage of a macro right below, so a stacked macro
# stands one M4 pitch above the one beneath it.
set upper [expr {$bottom + 42.0 + $m4_pitch}]

# Find the one macro below a wrapper. The wrapper may sit at any depth inside its unit,
# and flattening may join the names with "." or "/".
proc find_macro {wrapper} {
  lassign [split $wrapper /] unit name
  set pattern "^${unit}\[./\](.*\[./\])?${name}\[./\]u_macro\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] macros match $wrapper"
  }
  return [lindex $found 0]
}

# put the macro's lower-left corner at x, y (um); MY turns its pins to the east
proc put_macro {wrapper x y orient} {
  global dbu
  set inst [find_macro $wrapper]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  puts [format "macros: %-22s %-16s x %7.2f y %5.1f %s" $wrapper [[$inst getMaster] getName] $x $y $orient]
  return $width
}

# contexts: C0 and C1 face channel A, C2 and C3 face channel B
set x [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set x [expr {$x + [put_macro u_front/u_ctx_ram0 $x $bottom MY] + $channel}]
set x [expr {$x + [put_macro u_front/u_ctx_ram1 $x $bottom R0]}]
set x [expr {$x + [put_macro u_front/u_ctx_ram2 $x $bottom MY] + $channel}]
set x [expr {$x + [put_macro u_front/u_ctx_ram3 $x $bottom R0]}]

# ready lists: two columns of two facing one channel
put_macro u_front/u_list_ram0 $x $upper MY
set x [expr {$x + [put_macro u_front/u_list_ram1 $x $bottom MY] + $channel}]
put_macro u_front/u_list_ram2 $x $upper R0
set x [expr {$x + [put_macro u_front/u_list_ram3 $x $bottom R0]}]

# slot metadata, facing its own channel to the west
set x [expr {$x + $channel}]
set x [expr {$x + [put_macro u_back/u_meta_ram $x $bottom R0]}]

# pool: column s holds slice s (bits 64s+63:64s) of bank 0 above bank 1
foreach slice {0 1 2 3} orient {MY R0 MY R0} {
  put_macro u_back/u_pool_ram$slice $x $upper $orient
  set x [expr {$x + [put_macro u_back/u_pool_ram[expr {$slice + 4}] $x $bottom $orient]}]
  if {$orient eq "MY"} {
    set x [expr {$x + $channel}]
  }
}
puts [format "macros: band ends at x %.2f" $x]

# Clock-path slew

proc fail {text} {
  puts "clock slew: $text"
  puts "CLOCK SLEW FAIL"
  exit 1
}

source flow/settings.tcl
set corners {SS TT FF}
set modes {func mbist shift}

# the layout and the parasitics beside it
set design [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "build/flow/final/wqe_engine.odb"}]
set spef [file rootname $design].spef
foreach file [list $design $spef] {
  if {![file exists $file]} {
    fail "missing input $file"
  }
}

# The limit is taken from the SDC as loaded. CLOCK_SLEW_LIMIT must agree with it, so
# that a changed SDC is noticed here rather than silently loosening the check.
set expected [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 80}]
if {![string is double -strict $expected] || $expected <= 0} {
  fail "CLOCK_SLEW_LIMIT is not a positive number: $expected"
}

# read every corner into one session
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib [liberty_files $corner] {
    if {![file exists $lib]} {
      fail "missing input $lib"
    }
    read_liberty -corner $corner $lib
  }
}
puts "clock slew: reading $design"
if {[catch {read_db $design} message]} {
  fail "cannot read $design: $message"
}
if {[ord::get_db_block] eq "NULL"} {
  fail "no design in $design"
}

# A SPEF that names a missing net or pin only warns, so any warning fails.
foreach corner $corners {
  utl::teeStringBegin
  set failed [catch {read_spef -corner $corner $spef} message]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) \S+\].*$} $log]
  if {$failed || [llength $warnings]} {
    fail "cannot read $spef at $corner: [join [concat $message $warnings] {; }]"
  }
}
puts "clock slew: $spef read at [join $corners {, }]"

# clock-path limit of each clock in the loaded SDC, the tightest where several apply
proc clock_limits {} {
  close [file tempfile written .sdc]
  write_sdc $written
  set file [open $written]
  set text [read $file]
  close $file
  file delete $written
  set limits [dict create]
  foreach {line options value clocks} [regexp -all -inline -line {^set_max_transition\s+(.*?)\s*(\S+)\s+\[get_clocks \{([^\}]*)\}\]$} $text] {
    if {[lsearch -exact $options -clock_path] < 0} {
      continue
    }
    if {![string is double -strict $value]} {
      fail "cannot read the limit in: $line"
    }
    foreach clock $clocks {
      if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
        dict set limits $clock $value
      }
    }
  }
  return $limits
}

proc arc_roles {library_cell} {
  set roles {}
  foreach arcs [$library_cell timing_arc_sets] {
    lappend roles [$arcs role]
  }
  return $roles
}

# Walk forward from the clock's source port. A cell is passed through where the timer
# propagates the clock to its output, and a register's clock pin ends the walk. Each
# pin is kept with its kind and the pin that drives its net.
proc clock_network {clock} {
  set pins [dict create]
  set nets {}
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "[get_name $clock] has no net at its source $name"
    }
    dict set pins $name [list $source port $name]
    lappend nets [list [get_nets [[$bterm getNet] getName]] $name]
  }
  set seen [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets end] net driver
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne "input" || [dict exists $pins $name]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set library_cell [get_lib_cells -of_objects $cell]
      set roles [arc_roles $library_cell]

      # sinks
      if {[get_property $pin is_register_clock]} {
        if {[get_property $library_cell is_memory]} {
          set kind macro
        } elseif {"Latch En to Q" in $roles} {
          set kind latch
        } else {
          set kind flip-flop
        }
        dict set pins $name [list $pin $kind $driver]
        continue
      }

      # cells that pass the clock on
      if {[get_property $library_cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $library_cell is_inverter]} {
        set kind inverter
      } elseif {"setup" in $roles} {
        set kind "clock gate"
      } else {
        set kind logic
      }
      set outputs {}
      foreach output [get_pins -of_objects $cell] {
        if {[get_property $output direction] eq "output" && [sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {![llength $outputs]} {
        set kind "other load"
      }
      dict set pins $name [list $pin $kind $driver]

      # A tree's dummy loads leave their outputs open, so there is no net to follow.
      foreach output $outputs {
        set next [get_nets -of_objects $output]
        if {$next ne "NULL"} {
          set output_name [get_full_name $output]
          dict set pins $output_name [list $output $kind $output_name]
          lappend nets [list $next $output_name]
        }
      }
    }
  }
  return $pins
}

# driver pins of nets without parasitics
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [lrange [split $report \n] 1 end] {
    if {[string trim $line] ne ""} {
      dict set drivers [string trim $line] 1
    }
  }
  return $drivers
}

# worst slew of a pin at one corner, rise or fall, in ps
proc worst_slew {pin corner} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [sta::Vertex_slew_scenes_string $vertex $edge [list $corner] max 0 3]
      if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin] at $corner ($slew)"
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# The timer holds a clock pin to the -clock_path limit only while the clock is ideal.
# Once propagated, the pin counts as data, so the limit is applied here, pin by pin.
set verdict PASS
foreach mode $modes {

  # Shift mode times both clocks as one, so the BIST and scan-enable case analysis and
  # the exceptions between the clocks, left from the modes before, are taken off.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports mbist_en]
    unset_case_analysis [get_ports scan_en]
    foreach from [all_clocks] {
      foreach to [all_clocks] {
        if {$from ne $to} {
          unset_path_exceptions -from $from -to $to
        }
      }
    }
  }

  # An SDC that names a missing object only warns, so any warning fails.
  set ::clock_tree_built 1
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  set log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) \S+\].*$} $log]
  if {$failed || [llength $warnings]} {
    fail "cannot read constraints/$mode.sdc: [join [concat $message $warnings] {; }]"
  }
  puts "clock slew: constraints/$mode.sdc read"
  set limits [clock_limits]
  set unannotated [unannotated_drivers]

  # network of each clock under this mode's case analysis
  set network [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![get_property $clock is_propagated]} {
      fail "$mode: $name is not propagated, so its tree has no slews"
    }
    if {![dict exists $limits $name]} {
      fail "$mode: constraints/$mode.sdc sets no clock-path transition on $name"
    }
    set limit [dict get $limits $name]
    if {$limit != $expected} {
      fail "$mode: the SDC limits $name to [format %g $limit] ps, CLOCK_SLEW_LIMIT is $expected ps"
    }
    set pins [clock_network $clock]
    set kinds [dict create]
    dict for {pin entry} $pins {
      lassign $entry object kind driver
      dict incr kinds $kind
      if {$kind ne "port" && [get_property $object direction] eq "output" && [dict exists $unannotated $pin]} {
        fail "$mode: no parasitics for the clock net driven by $pin"
      }
      if {![dict exists $network $pin] || $limit < [lindex [dict get $network $pin] 2]} {
        dict set network $pin [list $object $kind $limit $driver]
      }
    }
    set counts [lmap {kind count} [lsort -stride 2 $kinds] {format "%d %s" $count $kind}]
    puts "clock slew: $mode $name [dict size $pins] pins: [join $counts {, }]"
    if {![dict exists $kinds flip-flop] && ![dict exists $kinds macro]} {
      fail "$mode: $name reaches no flip-flop or macro"
    }
  }
  if {![dict size $network]} {
    fail "$mode: no clock pins found"
  }

  foreach corner $corners {
    set worst ""
    set over {}
    set kinds [dict create]
    dict for {name entry} $network {
      lassign $entry pin kind limit driver
      set slew [worst_slew $pin $corner]
      if {$worst eq "" || $slew - $limit > [lindex $worst 1] - [lindex $worst 2]} {
        set worst [list $name $slew $limit $kind]
      }
      if {![dict exists $kinds $kind] || $slew > [dict get $kinds $kind]} {
        dict set kinds $kind $slew
      }
      if {$slew > $limit} {
        lappend over [list $name $slew $kind $driver]
      }
    }
    lassign $worst name slew limit kind
    set result [expr {[llength $over] ? "FAIL" : "PASS"}]
    puts [format "clock slew: %-5s %-2s %6d pins, worst %5.1f ps at %s (%s), limit %g ps, %s" \
      $mode $corner [dict size $network] $slew $name $kind $limit $result]
    set by_kind [lmap {kind slew} [lsort -stride 2 $kinds] {format "%s %.1f" $kind $slew}]
    puts "clock slew: $mode $corner worst by kind: [join $by_kind {, }] ps"
    if {![llength $over]} {
      continue
    }

    # pins over the limit, by the net they sit on, worst net first
    set verdict FAIL
    set worst_on [dict create]
    set count_on [dict create]
    foreach pin [lsort -real -decreasing -index 1 $over] {
      set driver [lindex $pin 3]
      if {![dict exists $worst_on $driver]} {
        dict set worst_on $driver $pin
      }
      dict incr count_on $driver
    }
    puts "clock slew: $mode $corner [llength $over] pins over the limit on [dict size $worst_on] nets:"
    foreach driver [lrange [dict keys $worst_on] 0 9] {
      lassign [dict get $worst_on $driver] name slew kind
      puts [format "clock slew:   %5.1f ps at %s (%s), %d over on the net of %s" \
        $slew $name $kind [dict get $count_on $driver] $driver]
    }
  }
}
puts "CLOCK SLEW $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]

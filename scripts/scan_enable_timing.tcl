# Timing of scan_en in shift mode

source flow/settings.tcl
source flow/checks.tcl

# stop with the reason
proc fail {text} {
  puts "scan_en: $text"
  puts "SCAN_EN FAIL"
  exit 1
}

# check the corner and inputs
foreach name {SCAN_EN_DB SCAN_EN_SPEF CORNER SCAN_EN_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set design $::env(SCAN_EN_DB)
set spef $::env(SCAN_EN_SPEF)
foreach path [list $design $spef constraints/shift.sdc] {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}

# one corner's libraries, the database and its parasitics
source $platform/liberty_suppressions.tcl
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $design
set ::clock_tree_built 1
read_spef $spef
read_checked_sdc constraints/shift.sdc
read_spef $spef

# worst path to each endpoint, setup and hold, where a case analysis on scan_en would
# leave no path at all
set scan_enable [get_ports scan_en]
set line "scan_en: $corner"
foreach side {max min} {
  set ends [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $side path from scan_en is timed at $corner"
  }
  set worst 1e9
  set failing 0
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
    }
  }
  set name [dict get {max setup min hold} $side]
  append line [format ", %s %.1f ps over %d endpoints (%d failing)" $name $worst [llength $ends] $failing]
}
puts $line

# the worst path of each side
set channel [open $::env(SCAN_EN_REPORT) w]
puts $channel $line
close $channel
report_checks -from $scan_enable -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(SCAN_EN_REPORT)
report_checks -from $scan_enable -path_delay min -fields {fanout cap slew} -digits 1 >> $::env(SCAN_EN_REPORT)

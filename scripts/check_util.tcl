# Utilization of the core

proc fail {text} {
  puts "util: $text"
  puts "UTIL FAIL"
  exit 1
}

foreach name {UTIL_TARGET UTIL_TOLERANCE} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    fail "$name is not set to a number"
  }
}
set util_target $::env(UTIL_TARGET)
set util_tolerance $::env(UTIL_TOLERANCE)

# The outline is judged where it was frozen, on the clock-tree database, with
# UTIL_JUDGE=1. The final database is only measured.
if {![info exists ::env(UTIL_DB)]} {
  fail "UTIL_DB is not set"
}
set database $::env(UTIL_DB)
if {![file exists $database]} {
  fail "missing input $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}

# sum cells, taps and macros over the core, fill and decap left out
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![$master isFiller] && ![string match "DECAP*" [$master getName]]} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
if {$count == 0 || $macros == 0.0 || $core_area == 0.0} {
  fail "no cells, macros or core in $database"
}
set share [expr {($cells + $macros) / $core_area}]
puts [format "util: %.1f%% in %s (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $share}] $database $cells $macros $core_area]
if {![info exists ::env(UTIL_JUDGE)] || $::env(UTIL_JUDGE) ne "1"} {
  puts "UTIL MEASURED"
  exit 0
}

# judge the frozen outline
set low [expr {$util_target - $util_tolerance}]
set high [expr {$util_target + $util_tolerance}]
if {$share < $low || $share > $high} {
  fail [format "%.1f%% is outside %.1f%% to %.1f%%" [expr {100 * $share}] [expr {100 * $low}] [expr {100 * $high}]]
}
puts [format "util: within %.1f%% to %.1f%%" [expr {100 * $low}] [expr {100 * $high}]]
puts "UTIL PASS"

# Core cut for a utilization fault

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# cut the core's top to 90% of its height
set top [expr {[$core yMin] + int(0.9 * [$core dy])}]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
puts "shrink: core now [expr {[$core dx] / 1000.0}] x [expr {($top - [$core yMin]) / 1000.0}] um"
write_db $::env(FAULT_OUT)

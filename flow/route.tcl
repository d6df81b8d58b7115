# Detailed routing

source flow/settings.tcl
source flow/checks.tcl
set build $::env(FLOW)/route

# the globally routed database, whose routes guide the detailed router
read_db $build/global.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  error "route: $build/global.odb holds no global routes"
}

# detailed route, which must end without violations
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
set channel [open $build/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "route: $violations violations after detailed route"

# antennas again on the routed nets
set antennas [check_antennas -report_file $build/antennas.rpt]
puts "route: $antennas nets with antenna violations after detailed route"

# Filler cells across every row, then supplies. The placer fills beside each cell with
# a filler of its threshold voltage, so all three flavours are offered.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies

write_db $build/wqe_engine.odb
if {$violations || $antennas} {
  error "route: $violations routing violations and $antennas antenna violations"
}

# ECO 1 detailed routing

source flow/settings.tcl
source flow/checks.tcl
set build $::env(ECO1)/route

# A session of its own, as in the post-route repair: the detailed router works on the
# placed database with every unchanged net keeping its wires.
read_db $build/placed.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Drop every signal wire and keep the guides, so that the router routes the whole
# block as in release 1.0's detailed route. With only the changed nets unrouted, it
# stopped with DRT-1231 in its third pass, each time on the pin of a net that the
# patch did not touch: a routed net gets no pin access points, and the router rips
# such nets up wherever its checker marks the read-back wires (758 marks on 274 nets
# of release 1.0).
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco1: wires of $dropped more nets dropped before detailed routing"

detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
set channel [open $build/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "eco1: $violations violations after detailed route"
set antennas [check_antennas -report_file $build/antennas.rpt]
puts "eco1: $antennas nets with antenna violations after detailed route"

# fill and supplies again
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
report_cells eco1
write_db $build/wqe_engine.odb
if {$violations || $antennas} {
  error "eco1: $violations routing violations and $antennas antenna violations"
}

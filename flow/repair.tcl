# Timing repair in every mode

# Repair each mode in turn at both corners, setup first, and leave the functional mode
# loaded. The functional mode comes first, since its setup is the tightest and a hold
# buffer placed for another mode must not break it. Constraints read into one session
# add up, so before shift mode, which times both clocks as one, the BIST and scan-enable
# case analysis and every exception between the two clocks are taken off.
#
# For hold, the resizer would pick its buffer from a pruned list of plain buffers, so
# the list is opened and the HB delay cells are freed. The 1,350 macro inputs, which
# need some 60 ps each at FF, then take one delay cell where a chain of buffers would
# take four.
proc repair_modes {stage parasitics hold_margin} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  foreach mode {func mbist shift} {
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
    read_checked_sdc constraints/$mode.sdc
    set_gate_enables $mode
    estimate_parasitics $parasitics
    puts "$stage: repair in $mode"
    repair_design
    repair_timing -setup -repair_tns 100 -setup_margin 0
    unset_dont_use $delay_cells
    set_opt_config -disable_buffer_pruning true
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $delay_cells
    set_opt_config -disable_buffer_pruning false
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
  read_checked_sdc constraints/func.sdc
  set_gate_enables func
  estimate_parasitics $parasitics
}

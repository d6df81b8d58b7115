Hold and slew after extraction
==============================

The first routed database of the frozen outline (run 008) went to a full
``signoff run``. Setup passed with extracted parasitics at every mode and corner, and
so did clocks, port budgets, DRC, LVS, power and IR drop. Two checks failed::

   FAIL  slack        60 of 63 items passed
     fail hold/func/FF: -0.004319 ns (at least 0), u_front.u_ready.pin_wdata[4]$_DFF_P_/QN
       to u_front.u_ready.u_list_ram2.u_macro/wd_in[4]; 11 of 32351 endpoints miss, by 0.02319 ns in all
   FAIL  electrical   10 of 19 items passed
     fail slew/func/SS: 1 pins over; worst u_control.u_reg_port.u_copy_gate.u_cell/SE 0.3705 ns (at most 0.32)

The same hold misses appear in mbist and shift mode at FF, and the slew miss in every
mode and corner. The flow's own reports on the final database agreed to 0.1 ps
(``timing: final func FF ... hold -4.3 ps, tns -23.2 ps, 11 failing (extracted)``).

Diagnosis
---------

Hold: the repair at global route left +2.4 ps at FF with its estimated parasitics, and
extraction took 6.7 ps off it. The misses are all at the write-data pins of the
ready-list macros, where the delay cells placed for hold sit on short wires whose
extracted capacitance is lower than the estimate.

Slew: the clock gate's SE pin is a load of ``scan_en``. Every mode holds ``scan_en``
constant by case analysis, so no repair after scan stitching looks at its nets, and
after the clock tree and routing one branch reached 370 ps at its far end.

A scripted change on the routed database was tried first. It extracted the wires,
repaired hold in every mode (16 new cells, worst hold +2.1 ps at FF), took out the
fill, legalized only the new cells and destroyed the wires of their 36 nets. The
incremental global route then routed every net afresh, with guides that no longer
matched the existing wires, and the detailed router reported 791,525 violations 30%
into its first pass, against 19,621 at the end of the first pass of the full route.
It was stopped there.

Fix
---

Both repairs moved ahead of detailed routing, into ``flow/global_route.tcl``: a
``repair_design`` with ``scan_en`` and ``mbist_en`` free and a 15% slew margin, and hold
repair in every mode with a margin of 12 ps in place of 5. The run repeats global and
detailed routing from the clock-tree database.

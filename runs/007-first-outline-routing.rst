Detailed routing on the first outline
=====================================

After run 004 put the macro band on the M4 track grid, the next detailed routing of the
241 x 161 um outline (63.4% utilization after the clock tree) reported Metal Spacing on
M4 at the bottom edge of every upper macro of a stack, one for each pool slice and for
the two stacked ready-list pairs::

   violation type: Metal Spacing
     srcs: inst:u_back.u_pool.u_pool_ram6.u_macro net:u_back.u_pool.u_pool_ram2.macro_rdata\[0\]
     bbox = (202.3120, 42.2880) - (202.3360, 42.3360) on Layer M4

Diagnosis
---------

The lowest pin of a fakeram lies 48 nm above the macro's bottom edge. With the upper
macro of a stack placed exactly on the lower one's top edge, that pin stands 48 nm from
the lower macro's M4 obstruction, and M4 wants 72 nm from a wide shape. No routing can
repair it, since both shapes belong to fixed macros.

Fix
---

``flow/macros.tcl`` places each upper macro one M4 pitch (48 nm) above the macro
beneath it, which keeps the pin on its track and clear of the obstruction, and
``scripts/check_floorplan.tcl`` accepts the gap. Global routing and its repair were
split into ``flow/global_route.tcl``, which writes ``build/flow/route/global.odb``, so
that detailed routing restarts from that database. The detailed router now runs with
jemalloc, whose freed memory goes back to the system.

Result
------

Global routing ended without overflow (M2 47.7%, M3 40.9% of capacity), and the repair
at its parasitics left WNS +7.9 ps, TNS 0, worst hold +4.0 ps in the functional mode.
Detailed routing then ran as follows on 8 threads, with a peak of 23.4 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - elapsed
   * - 0
     - 18,401
     - 16 min 34 s
   * - 1, at 60%
     - 9,027
     - 11 min 47 s

The run ended with the working session, in the second pass. The violations fell by half
in the first repair pass, but at 16 minutes a pass and thousands left the router would
have needed many more passes. The frozen outline of run 008 lowers the utilization to
53% before the run is tried again. The violations were not sorted by type, since the
router's report is written only at the end.

Sign-off of the frozen outline
==============================

The flow ran from the clock-tree stage on commit 7437c2a with the fixes of run 010:
port registers moved to better leaves in the clock-tree stage (two, at -37.8 and
+32.6 ps by the placement estimate), slew repair with ``scan_en`` free, and two rounds
of repair in every mode at global route with a hold margin of 12 ps. Global routing
ended without overflow at WNS +5.3 ps and hold +12.0 ps by its estimate. Detailed
routing ended with 0 violations after seven passes (19,641 after the first, 1,826
after the second, 0 after the seventh) in about 65 minutes on 8 threads.
``signoff run signoff/wqe_engine.toml --record`` then ran on the final database and GDS.

.. list-table::
   :header-rows: 1

   * - figure
     - run 008 (first routing)
     - run 011
   * - setup WNS at SS, func and mbist (ps)
     - +36.1
     - +33.1
   * - worst hold, FF (ps)
     - -4.3, 11 endpoints
     - -1.7, 1 endpoint
   * - slew over Liberty's limit
     - 1 pin (clock gate SE, 370 ps)
     - none
   * - port registers from the mean arrival (ps)
     - 39.0
     - 27.6
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - static IR drop
     - 1.39%
     - 1.40%
   * - utilization after the tree, final
     - 52.9%
     - 52.9%, 53.2%

The one failing check is ``slack``, in every mode at FF::

   fail hold/func/FF: -0.001679 ns (at least 0), tag_release_valid$_SDFF_PN0_/QN to
     u_back.u_intake.g_tag[12].blocks[0]$_DFF_P_/SI; 1 of 32351 endpoints miss

The path is a scan connection, timed in every mode because the scan flop's SI arc is
checked whatever ``scan_en`` holds. The global-route repair left it above its 12 ps
margin by its estimate, and extraction took it below zero. It stands in
``signoff/pending``. The next step is a hold repair at extracted parasitics that keeps
the other nets' wires, which run 010 showed the incremental router does not do here.

The project's own checks (``make check-own``) passed on the same database: four-state
reset on the RTL and netlist, SLVT 0.2%, 20 chains of 771 to 772 flops with 2 lockup
latches, scan shift through all 20 chains, utilization 52.9% after the tree (53% plus
or minus one point) and 53.2% final.

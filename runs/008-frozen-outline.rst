Frozen outline
==============

With the RTL frozen, ``scripts/freeze_outline.tcl`` read the clock-tree database of the
first outline (241 x 161 um, run 007) and computed the core that its cells and macros
fill to 53% at about 1.5:1::

   freeze: cells 11440 um2, macros 12991 um2 in build/flow/cts/wqe_engine.odb
   freeze: core 262.980 x 175.500 um for 53% utilization
   freeze: die 263.412 x 176.670 um, die_area_um2 46537, aspect 1.49

``flow/settings.tcl`` took that outline, and ``flow/pins.tcl`` now spreads the north pins
up to 2 um short of the die's east edge. The macro band keeps its place at the core's
west end, and the extra 32 um of width east of it holds standard cells. The whole flow
ran again from synthesis on commit b21264c, 8 threads a stage.

Result
------

Global routing used far less of the lower layers than on the first outline, and the
repair at the routes' parasitics left timing where the clock-tree stage had it.

.. list-table::
   :header-rows: 1

   * - figure
     - first outline (run 007)
     - frozen outline
   * - utilization placed
     - 58.9%
     - 49.1%
   * - utilization after the clock tree
     - 63.4%
     - 52.9%
   * - WNS / hold after the tree (ps)
     - +9.5 / +8.2
     - +2.0 / +3.6
   * - M2 / M3 use at global route
     - 47.7% / 40.9%
     - 37.1% / 33.6%
   * - WNS / TNS / hold at global route (ps)
     - +7.9 / 0 / +4.0
     - +6.0 / 0 / +2.4
   * - global-route overflow
     - 0
     - 0

After the tree, the ``clk_core`` port registers spread from -31.9 to +31.2 ps about
the mean arrival at SS with placement parasitics (the worst is
``u_back.u_formatter.u_out.main_data[239]``), against 30 ps. The flops' insertion is
343.8 to 409.6 ps (skew 65.8 ps). These are estimates, since the macros' Liberty is
typical only.

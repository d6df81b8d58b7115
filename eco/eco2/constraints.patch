diff -ruN a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc	2026-12-26 15:09:51.401106689 +0000
+++ b/constraints/shift.sdc	2026-12-26 15:09:51.404092006 +0000
@@ -4,8 +4,8 @@
 set reg_period 10000
 source constraints/clocks.sdc
 
-# Every scan flop takes its scan input, and clock gates are open.
-set_case_analysis 1 [get_ports scan_en]
+# scan_en is left free, so that its paths to the scan flops' SE pins and the clock gates'
+# test enables are timed from its port budget, together with the scan chains.
 
 source constraints/ports.sdc
 # Both clock pins carry the tester's shift clock in this mode, so clk_core and clk_reg

--- a/constraints/next_fetch_predictor.sdc
+++ b/constraints/next_fetch_predictor.sdc
@@ -132,3 +132,13 @@
 set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_reset_n ahb_reset_n power_good}]
 # Cut their hold checks, since the synchronizers take them at any arrival
 set_false_path -hold -from [get_ports {core_reset_n ahb_reset_n power_good}]
+
+# Release of the AHB reset clears
+# The synchronizer's stages release on ahb_clk through the first stage, so
+# their removal checks are cut.
+set_false_path -hold -from [get_ports ahb_reset_n] \
+    -to [get_pins {u_ahb_reset_synchronizer.first_stage$_DFF_PN0_/RESETN u_ahb_reset_synchronizer.second_stage$_DFF_PN0_/RESETN}]
+# The request flop's D is low whenever the bridge is in reset, which it is
+# at the release and the edge after it, so the release leaves the flop low
+# and its removal check is cut. Recovery at all three keeps the bound above.
+set_false_path -hold -from [get_ports ahb_reset_n] -to [get_pins {request$_DFFE_PN0P_/RESETN}]

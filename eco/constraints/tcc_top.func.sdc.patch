--- a/constraints/tcc_top.func.sdc
+++ b/constraints/tcc_top.func.sdc
@@ -35,8 +35,8 @@
 set_output_delay {*}$core -max 427 [get_ports {rx_lkp_ready tx_lkp_ready}]
 set_output_delay {*}$core -min 0 [get_ports {rx_lkp_ready tx_lkp_ready}]
 
-# responses, base revision
-set_output_delay {*}$core -max 480 [get_ports {rx_rsp_* tx_rsp_*}]
+# responses, revised chip floorplan
+set_output_delay {*}$core -max 587 [get_ports {rx_rsp_* tx_rsp_*}]
 set_output_delay {*}$core -min 0 [get_ports {rx_rsp_* tx_rsp_*}]
 
 # record-advance updates

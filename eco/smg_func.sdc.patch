--- constraints/smg_func.sdc
+++ constraints/smg_func.sdc
@@ -15,7 +15,7 @@
 set cfg [at_mean_arrival clk_cfg]
 
 # estimate stream
-set_input_delay {*}$core -max 4.9 [get_ports {est_valid est_data[*] est_last}]
+set_input_delay {*}$core -max 6.1 [get_ports {est_valid est_data[*] est_last}]
 set_input_delay {*}$core -min 0.0 [get_ports {est_valid est_data[*] est_last}]
 set_output_delay {*}$core -max 4.9 [get_ports est_ready]
 set_output_delay {*}$core -min 0.0 [get_ports est_ready]
@@ -27,9 +27,10 @@
 set_output_delay {*}$cfg -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]
 
 # read port
-set_input_delay {*}$core -max 5.5 [get_ports {rd_en rd_addr[*] rd_release}]
+# Budgets of the I/O revision, for the top floorplan that moves the factorization engine north.
+set_input_delay {*}$core -max 6.1 [get_ports {rd_en rd_addr[*] rd_release}]
 set_input_delay {*}$core -min 0.0 [get_ports {rd_en rd_addr[*] rd_release}]
-set_output_delay {*}$core -max 4.9 [get_ports {rd_data[*] rd_set_ready rd_set_codes[*]}]
+set_output_delay {*}$core -max 6.7 [get_ports {rd_data[*] rd_set_ready rd_set_codes[*]}]
 set_output_delay {*}$core -min 0.0 [get_ports {rd_data[*] rd_set_ready rd_set_codes[*]}]
 
 # test ports

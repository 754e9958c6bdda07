--- a/signoff/dasyure_eq.toml
+++ b/signoff/dasyure_eq.toml
@@ -119,7 +119,9 @@
 [[crossing]]
 scheme = "qualified"
 from = ["u_reg_port.write", "u_reg_port.addr", "u_reg_port.wdata"]
-to = ["u_regs.enable", "u_regs.code0", "u_regs.code1", "u_regs.cfg0", "u_regs.cfg1", "u_reg_port.read_hold"]
+to = [
+  "u_regs.enable", "u_regs.code0", "u_regs.code1", "u_regs.cfg0", "u_regs.cfg1", "u_regs.trips_write",
+  "u_regs.trips_data", "u_reg_port.read_hold"]
 gated_by = ["u_regs.u_cg_config", "u_reg_port.u_cg_hold"]
 reason = "command fields, read on clk only in the access cycle, behind the configuration and read-hold gates"
 

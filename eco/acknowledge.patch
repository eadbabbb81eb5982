--- a/rtl/ceq_status_sync.sv
+++ b/rtl/ceq_status_sync.sv
@@ -39,8 +39,11 @@
 
   assign transfer_load = request_seen && !status_acknowledge && rst_n;
 
+  // The acknowledge can fall but not rise while the core is in reset, so it
+  // rises only at an edge that also loads the copy. Otherwise the APB side
+  // would capture a copy never loaded since power-up.
   always_ff @(posedge clk) begin
-    status_acknowledge <= request_seen;
+    status_acknowledge <= request_seen && (rst_n || status_acknowledge);
   end
 
   // The copy has no reset, so a core reset never changes it while the APB
--- a/tb/ceq_tb.sv
+++ b/tb/ceq_tb.sv
@@ -31,6 +31,7 @@
   localparam int OP_CHECK_HANDSHAKE = 18;
   localparam int OP_END             = 19;
   localparam int OP_SCAN_MODE       = 20;
+  localparam int OP_READ_EXACT      = 21;
 
   localparam int SEND_NOW  = 0;
   localparam int SEND_AT   = 1;
@@ -1302,6 +1303,10 @@
     longint age;
     apb_access(1'b0, address, '0);
     value = apb_result_data;
+    if ($isunknown({apb_result_data, apb_result_error})) begin
+      fail($sformatf("read of address %h: %h, apb_pslverr %b, with unknown bits", address, apb_result_data,
+                     apb_result_error));
+    end
     error = 0;
     checked = 1;
     expected = '0;
@@ -1336,6 +1341,15 @@
     end
   endtask
 
+  // A read of a value that the case gives, compared exactly
+  task automatic apb_read_exact(input logic [7:0] address, input logic [31:0] expected);
+    apb_access(1'b0, address, '0);
+    if (apb_result_error !== 1'b0 || apb_result_data !== expected) begin
+      fail($sformatf("read of address %h in cycle %0d: %h, apb_pslverr %b, expected exactly %h",
+                     address, apb_result_cycle, apb_result_data, apb_result_error, expected));
+    end
+  endtask
+
   // ===========================================================================
   // Script
   // ===========================================================================
@@ -1473,7 +1487,10 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    case_folder = {"tests/cases/", test_name, "/"};
+    if (!$value$plusargs("cases=%s", case_folder)) begin
+      case_folder = "tests/cases";
+    end
+    case_folder = {case_folder, "/", test_name, "/"};
     load_case();
     $display("NOTE %s: %0d operations, %0d groups, %0d phases, %0d expected chips",
              test_name, script_count, group_count, phase_total, chip_table.num());
@@ -1529,6 +1546,9 @@
         OP_READ: begin
           apb_read(8'(script_a[i]), value);
         end
+        OP_READ_EXACT: begin
+          apb_read_exact(8'(script_a[i]), 32'(script_b[i]));
+        end
         OP_WAIT_CLK: begin
           repeat (script_a[i]) clock_step();
         end
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -41,6 +41,7 @@
 OP_CHECK_HANDSHAKE = 18
 OP_END             = 19
 OP_SCAN_MODE       = 20
+OP_READ_EXACT      = 21
 
 SEND_NOW  = 0
 SEND_AT   = 1
@@ -60,6 +61,9 @@
 FLAG_STEADY = 2
 FLAG_SWITCH = 4
 
+BLOCK_ID = 0x43455101
+STATUS_REGISTERS = (model.ADDRESS_STATUS, model.ADDRESS_EVENTS, model.ADDRESS_UPDATE_CLOCKS)
+
 
 # -----------------------------------------------------------------------------
 # Stimulus helpers
@@ -188,6 +192,14 @@
             self.op(OP_WAIT_AT, at)
         self.op(OP_READ, address)
 
+    def read_every(self):
+        """Every register, compared exactly, while the core has loaded no status since its reset."""
+        values = {model.ADDRESS_ID: BLOCK_ID}
+        for address, (field, _) in model.WRITABLE.items():
+            values[address] = self.registers[field]
+        for address in model.READABLE:
+            self.op(OP_READ_EXACT, address, values.get(address, 0))
+
     def apb_reset(self, at, pclk_cycles):
         """An APB reset alone, asserted at phase time at."""
         self.op(OP_WAIT_AT, at)
@@ -911,10 +923,58 @@
     return case
 
 
+def run_core_held():
+    """The APB side configures and reads the block while the core is held from power-up.
+
+    The status registers read zero until the core, once released, loads its
+    first copy, and again after both resets with a set's status still in the
+    transfer register from the traffic before.
+    """
+    case = Case("core_held", 1212)
+    case.op(OP_WAIT_PCLK, 4)
+    case.op(OP_APB_RELEASE)
+    case.read_every()
+    case.read(0x1C)
+    for address, value in ((model.ADDRESS_BUF_DELAY, 40), (model.ADDRESS_DEC_DELAY, 4),
+                           (model.ADDRESS_SCALE, 10)):
+        case.write(address, value)
+    case.read_every()
+    case.op(OP_WAIT_CLK, 4)
+    case.op(OP_CORE_RELEASE)
+    for address in STATUS_REGISTERS:
+        case.read(address)
+
+    # Phase 0: taps from a set before the stream, chips with the written configuration
+    case.open(-1)
+    case.phase.beats = case.regular_stream(120)
+    case.send_before_stream(case.good_set())
+    case.wait_updates(1)
+    case.read_update()
+    case.stream()
+
+    # Both resets, the core's first, and the APB side released alone
+    case.core_reset(o_cycle(100), 0)
+    case.op(OP_APB_ASSERT, 4)
+    case.registers = dict(model.RESET_CONFIG)
+    case.op(OP_WAIT_PCLK, 1)
+    case.op(OP_WAIT_APB)
+    case.read_every()
+    case.read_every()
+    case.op(OP_CORE_RELEASE)
+    for address in STATUS_REGISTERS:
+        case.read(address)
+
+    # Phase 1: reset configuration and no set, so no chip is valid
+    case.open(0)
+    case.phase.beats = case.regular_stream(40)
+    case.end(o_cycle(30))
+    return case
+
+
 def all_cases(options):
     return [run_workload(options.workload_slots), run_core_reset(), run_apb_reset(), run_north(),
             run_late(), run_samples(), run_apb_errors(), run_extremes(),
-            run_delay_change(), run_slots(not options.short_slot), run_shadow_start()]
+            run_delay_change(), run_slots(not options.short_slot), run_shadow_start(), run_core_held()]
 
 
 def main():

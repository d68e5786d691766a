Test hreadyout while hresetn returns during a held early transfer.

The ahb run releases hresetn, starts a read or a write in the first or
second cycle after the release, and asserts hresetn again in either of the
two cycles after the address phase, just after the rising edge or at the
falling edge: sixteen combinations. A monitor checks hreadyout high and
hresp OKAY just after every assertion of hresetn and at every hclk edge
while it is low, and the first transfers after the next release must be
served with their data.

diff --git a/tb/aralia_src_tb.sv b/tb/aralia_src_tb.sv
index 01fb47d..a29d806 100644
--- a/tb/aralia_src_tb.sv
+++ b/tb/aralia_src_tb.sv
@@ -787,6 +787,39 @@ module aralia_src_tb;
     end
   end
 
+  // hreadyout and hresp while hresetn is low, from the assertion on and at
+  // every hclk edge. Sampled 0.5 ns after the assertion and after each edge,
+  // because the bench changes hresetn on an edge and hreadyout follows it
+  // without a clock. The monitor sleeps outside the reset to keep the runs
+  // fast.
+  string fabric_reset_case = "";
+
+  function automatic void check_fabric_reset_outputs(input string where);
+    string message;
+    if (!outputs_armed || test_mode !== 1'b0) return;
+    if (hreadyout === 1'b1 && hresp === 1'b0) return;
+    message = $sformatf("hreadyout %b hresp %b %s of hresetn", hreadyout, hresp, where);
+    if (fabric_reset_case != "") message = {fabric_reset_case, ": ", message};
+    fail(message);
+  endfunction
+
+  always @(negedge hresetn) begin
+    int    rising;
+    string edge_name;
+
+    rising = 0;
+    #(0.5);
+    if (hresetn === 1'b0) check_fabric_reset_outputs("just after the assertion, in cycle 1");
+    while (hresetn === 1'b0) begin
+      @(hclk);
+      #(0.5);
+      if (hresetn !== 1'b0) break;
+      if (hclk === 1'b1) rising++;
+      edge_name = (hclk === 1'b1) ? "rising" : "falling";
+      check_fabric_reset_outputs($sformatf("at the %s edge in cycle %0d", edge_name, rising + 1));
+    end
+  end
+
   // ==========================================================================
   // AHB-Lite master
   // ==========================================================================
@@ -1785,6 +1818,11 @@ module aralia_src_tb;
       reset_release_on_hclk(length);
       first_cycle_access($sformatf("after %s of %0.0f ns", (i % 2 == 0) ? "both resets" : "hresetn", length));
     end
+
+    // hresetn again while a transfer met in the release is held
+    for (int combination = 0; combination < 16; combination++) begin
+      held_transfer_reset(combination % 2 + 1, (combination / 2) % 2 + 1, combination / 4 % 2 == 1, combination / 8 == 1);
+    end
     check_reset_values("reset value", 32'hC, 32'h7);
     wait_ready_after_reset();
     wait_snapshot();
@@ -2304,6 +2342,77 @@ module aralia_src_tb;
     end
   endtask
 
+  // hresetn asserted again while a transfer from the first or second cycle
+  // after its release is held, in the first or second cycle after that
+  // transfer's address phase, just after the rising edge or at the falling
+  // edge. The master drives IDLE from the assertion, so the held transfer is
+  // dropped. The first transfers after the next release are served.
+  task automatic held_transfer_reset(input int start_cycle, input int reset_cycle, input bit falling, input bit write);
+    string       what;
+    string       kind;
+    string       phase;
+    int          held_waits;
+    logic [31:0] control;
+    logic [31:0] expected [5];
+
+    kind  = write ? "write" : "read";
+    phase = falling ? "at its falling edge" : "1 ns after its rising edge";
+    what  = $sformatf("%s started in cycle %0d after the hresetn release, hresetn again in cycle %0d after the address phase %s",
+                      kind, start_cycle, reset_cycle, phase);
+    control = write ? 32'h5 : 32'hA;
+
+    // hresetn alone at the minimum length
+    reset_assert(1'b0, 1'b1);
+    reset_release_on_hclk();
+    fabric_reset_case = what;
+
+    // Address phase
+    repeat (start_cycle - 1) @(negedge hclk);
+    hsel   = 1'b1;
+    htrans = 2'b10;
+    haddr  = write ? REG_COND_SPUR : REG_ID;
+    hwrite = write;
+    hsize  = 3'd2;
+
+    // Data phase from the next rising edge
+    #(0.5 * HCLK_PERIOD + 1.0);
+    hsel   = 1'b0;
+    htrans = 2'b00;
+    haddr  = 12'hFFC;
+    hwrite = 1'b0;
+    hwdata = write ? 32'h0000_0ABC : 32'hDEAD_BEEF;
+    #(real'(reset_cycle - 1) * HCLK_PERIOD + (falling ? 0.5 * HCLK_PERIOD - 1.0 : 0.0));
+
+    // Reassertion, with the master idle
+    reset_assert(1'b0, 1'b1);
+    hwdata = 32'hDEAD_BEEF;
+    reset_release_on_hclk();
+
+    // First transfers after the release
+    transfer_count = 0;
+    transfer_add(1'b1, REG_CONTROL, control);
+    transfer_add(1'b0, REG_CONTROL, '0);
+    transfer_add(1'b0, REG_ID, '0);
+    transfer_add(1'b0, REG_COND_SPUR, '0);
+    transfer_add(1'b1, REG_CONTROL, 32'h0);
+    expected = '{32'h0, control, id_value, 32'h0, 32'h0};
+    ahb_run(1'b1);
+    fabric_reset_case = "";
+
+    held_waits = transfer_waits[0];
+    if (transfer_error[0] || held_waits < 1 || held_waits > HELD_WAITS_MAX) begin
+      fail($sformatf("%s: CONTROL write in the first cycle after the next release got error %0b and %0d wait states, OKAY after 1 to %0d expected",
+                     what, transfer_error[0], held_waits, HELD_WAITS_MAX));
+    end
+    for (int i = 1; i < transfer_count; i++) begin
+      check_okay(i, $sformatf("%s, transfer %0d after the next release", what, i + 1));
+      if (!transfer_write[i] && transfer_rdata[i] !== expected[i]) begin
+        fail($sformatf("%s: %03h read as transfer %0d after the next release gives %08h, %08h expected",
+                       what, transfer_address[i], i + 1, transfer_rdata[i], expected[i]));
+      end
+    end
+  endtask
+
   // A commit of the target configuration, and hresetn after the delay.
   // Every other hresetn is released on an hclk edge and met by accesses from
   // its first cycle, the others end at the minimum length.

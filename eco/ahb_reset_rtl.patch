Keep hreadyout high and hresp OKAY for the whole of an hresetn assertion.

An hresetn asserted again within two hclk cycles of its release, while a
transfer is held by the start-up wait states, left hreadyout low for up to
two cycles inside that reset: the early-transfer registers have no reset,
and hreadyout was ready_q AND NOT early_pending. The wait states of an
early transfer now also need hresetn high at the pin (interface
specification, section 8.1 Access). No register is added.

--- a/rtl/ahb_csr.sv
+++ b/rtl/ahb_csr.sv
@@ -9,6 +9,10 @@
 ) (
   input  logic        hclk,
   input  logic        hresetn,
+  // hresetn at the pin, ahead of the synchronizer. No register samples it:
+  // it only lifts the wait states of an early transfer while the bus is in
+  // reset, so that hreadyout is high for the whole reset.
+  input  logic        hresetn_pin,
   input  logic        hsel,
   input  logic [11:0] haddr,
   // verilator lint_off UNUSEDSIGNAL
@@ -90,7 +94,9 @@
   // address phase falls in those cycles is kept in registers without reset,
   // which take it only while the synchronized reset is still asserted, and
   // is answered with wait states until the logic serves it in the first cycle
-  // out of reset.
+  // out of reset. The early registers keep their value when hresetn is
+  // asserted again inside those cycles, so the pin itself ends the wait
+  // states then.
   logic       transfer;
   logic       unserved;
   logic       early_q;
@@ -162,7 +168,7 @@
     end
   end
 
-  assign hreadyout = ready_q & ~early_pending;
+  assign hreadyout = ready_q & ~(early_pending & hresetn_pin);
 
   // --------------------------------------------------------------------------
   // Register writes
--- a/rtl/aralia_src.sv
+++ b/rtl/aralia_src.sv
@@ -263,6 +263,7 @@
   ) u_csr (
     .hclk            (fabric_clk),
     .hresetn         (fabric_reset_n),
+    .hresetn_pin     (hresetn),
     .hsel            (hsel),
     .haddr           (haddr),
     .htrans          (htrans),

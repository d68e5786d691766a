..
   ----------------------------------------------------------------------------
   route-k8-a.rst : first routed layout, SRAM branch by hand
   ----------------------------------------------------------------------------

=========================================================
route-k8-a: first routed layout with a hand-built SRAM branch
=========================================================

The placed design of run place-k8, with the scan chains stitched after global
placement, was taken through the clock tree, global and detailed routing and
fill. The SRAM clock pins were held off the register tree and given a branch
built by hand: one root buffer beside the clock multiplexer, one buffer for
each facing pair, and delay cells sized on the placement estimate to an
offset of 0.8 ns ahead of the mean register. The group table of the RTL was
the first guess, so the chains ran from 306 to 2,612 registers.

Global routing left 1.6% of the die above the capacity that detailed routing
can fill, at the corner where the first column's gap meets the south band.
Detailed routing ended with no violation and no antenna fault.

Timing was read on the routed DEF by the open timer, with parasitics
extracted by the kit's rules, one session for each mode and corner.

.. table:: Routed slack, run route-k8-a

   =======  ======  ==========  ==========  ==========  ==========
   Mode     Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
                    (ns)        (ns)        (ns)        (ns)
   =======  ======  ==========  ==========  ==========  ==========
   func     slow    -0.403      -0.715      -0.230      -0.478
   func     fast    +2.211      0.000       -0.214      -13.314
   shift    slow    +0.202      0.000       -1.188      -59.004
   shift    fast    +2.445      0.000       -1.304      -133.255
   capture  slow    -0.366      -16.569     -1.008      -77.420
   =======  ======  ==========  ==========  ==========  ==========

The extracted clock arrivals showed the cause. The SRAM clock pins arrived
between 1.63 and 2.91 ns at the slow corner, because the root buffer drove
the six pair buffers over wires up to 1.5 mm long, and one pair buffer was
legalized 230 um away from its pins. A leaf of the test_clk tree drove the
fabric clock multiplexer over a 0.68 pF wire with a 0.96 ns slew, so fabric
registers in the test modes arrived up to 2.8 ns after the pixel ones.

.. code-block:: text

   ram_clock_root/X (sg13g2_buf_16)    0.730 pF   0.197 ns
   ram_clock_pair/X (sg13g2_buf_8)     0.189 pF   1.317 ns   (wire from the root)
   clkbuf_4_0__f_test_clk/X            0.683 pF   0.399 ns   slew 0.962 ns
   clkbuf_leaf_1_test_clk/X            0.042 pF   1.348 ns

The fix that followed: the SRAM branch is now a tree of its own, built by the
tree builder under its root buffer after the register trees, and only then
delayed to the offset (run route-k8-b). The timing report first read no wire
capacitance after extraction, since the open timer takes extracted parasitics
only as SPEF; the figures above are from the corrected report.

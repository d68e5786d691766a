..
   ----------------------------------------------------------------------------
   route-k10-p.rst : development builds of the interface mends
   ----------------------------------------------------------------------------

======================================================
route-k10-p: development builds of the interface mends
======================================================

This run holds six development builds of the RTL that mends the pixel input, the status and BIST
crossings and the ``hresetn`` guard (interface specification, sections 3.1, 8.2, 8.4, 9 and 10).
Each build is ``make gds`` at 8 threads in a working checkout. Build p1 is new from synthesis at
commit 8966eff. Builds p2 to p6 start again from the clock tree on the placement of p1, with the
changes to ``flow/clock_branches.tcl`` listed below: p2 to p4 from edits of the working tree, p5
at commit afff69f and p6 at commit 5eba6a9. Each build but p2 was timed by ``signoff run --only
slack,electrical,power`` on its final layout. The recipe of p6 is that of the release run,
route-k10-q.

1 Build p1: the new netlist on the recipe of release 1.6
========================================================

Synthesis gave 38,750 logic cells in the flat netlist against 38,884 for release 1.6 (``make
count``). Sign-off's timing, electrical and power checks passed, but the hold buffers rose from 797
to 1,747.

.. code-block:: text

   clock_branches: 52 SRAM clock pins on 13 leaves, 1 delay cells, 0 on the registers, registers at 2.888 ns, SRAMs at 2.101 ns, offset 0.787 ns

The register trees of ``pix_clk`` came out at 2.888 ns at the slow corner on placement wires,
0.51 ns longer than in release 1.6 (2.376 ns), while those of ``hclk`` stayed at 2.092 ns. The
SRAM branch could therefore lead the registers by its 0.80 ns with a delay cell, and the register
delay of release 1.6, which starts only below 0.78 ns, was not built. The hold buffers fell on
1,020 SRAM functional pins, 234 SRAM BIST pins, 185 configuration crossing registers in the test
modes and 152 output ports. Release 1.6 had led the SRAMs by 0.936 ns, which the overshoot of its
register delay had given, not its offset.

2 Builds p2 to p4: the lead of the SRAM branch
==============================================

- p2: the register delay starts at any shortfall of the 0.80 ns. The buffer ahead of the register
  trees moved them by 0.05 ns only, the SRAM branch kept its delay cell, and the hold buffers rose
  to 1,913 (1,455 on SRAM pins). Not timed by sign-off.
- p3: an offset of 0.95 ns. The SRAM branch, bare but for a buffer, came out at 1.949 ns and the
  registers at 2.938 ns (0.989 ns). The hold buffers fell to 1,045, 616 of them on SRAM pins.
  Functional setup was +0.707 ns, set by the status acknowledge crossing, which held a 0.634 ns
  hold cell for the test modes.
- p4: an offset of 1.05 ns. The bare SRAM branch led the registers by 1.165 ns, and the hold
  buffers fell to 413, 44 of them on SRAM pins. The ``hclk`` registers still arrived 0.85 ns ahead
  of the ``pix_clk`` registers. In the test modes, where ``test_clk`` drives both, the status
  acknowledge crossing then held a hold cell that left its 2.0 ns bound at +0.610 ns, and the
  configuration crossing held 123 hold buffers.

3 Builds p5 and p6: the fabric branch
=====================================

In p5 the ``hclk`` registers were delayed with buffers alone to the arrival of the ``pix_clk``
registers. The acknowledge crossing lost its hold cell and the configuration crossing its hold
buffers, and functional setup rose to +0.974 ns. The status request, whose bound is the tighter
1.8 ns, then missed hold in shift and capture at the fast corner.

.. code-block:: text

   fail hold/capture/fast_1p32V_m40C: -0.017959 ns (at least 0), u_csr.u_status_sender.req$_DFFE_PN0P_/Q to u_csr.u_status_receiver.u_req_sync.stage1_q$_DFF_PN0_/D; 1 of 31354 endpoints miss, by 0.01796 ns in all

The router read that path at +0.018 ns of hold and +0.971 ns of setup, under the routed repair's
setup margin of 1.0 ns, so the repair added no delay to it. In p6 the ``hclk`` registers lead the
``pix_clk`` registers by 0.2 ns, so that the acknowledge, whose bound is the wider, takes the hold
delay. The tree then needed no hold buffer, and sign-off's timing, electrical and power checks
passed.

.. code-block:: text

   clock_branches: 52 SRAM clock pins on 13 leaves, 0 delay cells, 1 on the registers, registers at 3.007 ns, SRAMs at 1.842 ns, offset 1.165 ns
   clock_branches: 310 fabric registers, 6 delay cells, at 2.771 ns against 2.807 ns, 2.092 ns before

.. table:: Builds p1 to p6 against release 1.6

   ==============================  ===========  ========  ========  ========  ========  ========  ========
   Figure                          route-k10-o  p1        p2        p3        p4        p5        p6
   ==============================  ===========  ========  ========  ========  ========  ========  ========
   SRAM offset at placement (ns)   0.936        0.787     0.836     0.989     1.165     1.165     1.165
   ``hclk`` registers (ns)         2.561        2.092     2.160     2.160     2.160     3.027     2.771
   Setup, func (ns)                +0.950       +0.777    n/a       +0.707    +0.610    +0.974    +0.883
   Setup, shift (ns)               +2.052       +1.320    n/a       +1.484    +1.278    +1.699    +1.386
   Setup, capture (ns)             +1.906       +0.769    n/a       +1.300    +1.083    +1.353    +0.769
   Hold (ns)                       +0.093       +0.018    n/a       +0.083    +0.088    -0.018    +0.069
   Hold buffers in the layout      797          1,747     1,913     1,045     413       385       871
   of them on SRAM pins            497          1,254     1,455     616       44        20        120
   Functional power (mW)           158.07       158.10    n/a       158.04    157.96    157.92    157.95
   ==============================  ===========  ========  ========  ========  ========  ========  ========

The hold buffers are counted in each final netlist by the instances that the repairs name as hold
buffers, and those on SRAM pins by the SRAM pin that each one's chain of buffers ends on. The
clock arrivals are those that ``clock_branches.tcl`` prints at the slow corner on placement wires.

In p6 the capture setup of +0.769 ns is set by ``scan_en`` into the ``B_MEN`` pin of stage 1's
SRAM through its hold gate, whose clock leads by the SRAM offset. In p1 it was set by ``scan_en``
into a register's scan enable through a ``sg13g2_buf_1`` at 1.0 ns of slew. The functional setup
of p6 is set by ``m_axis_tready`` into the violation FIFO, as in release 1.6. The triage of the
hold buffers of the release layout, built on the recipe of p6, is in the run record route-k10-q.

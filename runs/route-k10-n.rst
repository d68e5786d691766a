..
   ----------------------------------------------------------------------------
   route-k10-n.rst : development builds of the end-mark RTL
   ----------------------------------------------------------------------------

=====================================================
route-k10-n: development builds of the end-mark RTL
=====================================================

This run holds four development builds of the RTL with the end marks of review row R8, each new
from synthesis in a clean clone with an empty build folder, at 8 threads, on the floorplan, pins
and recipe of release 1.5. Build n1 is ``make signoff`` at commit 4cbf1a8. Builds n2 to n4 are ``make gds`` at
commits 2d336e5, 4b77ef9 and 5e92a3b, and n3 and n4 were timed by ``signoff run --only
slack,electrical,power`` on their final layout. The layout of n4 is that of the
release run, route-k10-o.

1 Build n1: the new netlist on the recipe of release 1.5
========================================================

Synthesis gave 38,884 logic cells against 39,629 for release 1.5 (``make count``). The end marks
add about 50 cells to each of stages 7 to 10, 30 to the classifier and 37 to the evaluator. The
flat netlist came out smaller, since synthesis mapped the rest differently. The sign-off passed
every check of the layout, and failed the bench and gate-level simulation only on the ``shapes``
run, whose model of the end marks the bench gained in a later commit. Three figures missed the
aims of release 1.6.

- Functional setup was +0.768 ns, set by the BIST compare path from ``u_bist.check_data`` into
  ``g_check[4].u_checker.fail_q``. On it a ``sg13g2_nand2b_1`` drives 224 fF at 2.1 ns of slew
  and a ``sg13g2_buf_1`` 151 fF at 0.96 ns. The router's extraction read the path at +1.332 ns,
  above the routed repair's aim of +1.0 ns, so the repair left it. Sign-off extracts the slow
  corner at 1.12 times the capacitance, and on such slews that reads as 0.56 ns of delay.
- The hold buffers were 1,076: 701 on SRAM functional pins and 191 on SRAM BIST pins, against
  338 and 91 in release 1.5. The register trees came out 0.23 ns shorter than in release 1.5
  (2.376 ns against 2.606 ns at placement), and the SRAM branch, already without delay cells,
  led them by 0.767 ns, under the 0.80 ns that the SRAM pins' 0.374 ns of hold at the fast corner
  needs. Each SRAM data and address pin then took two or three buffers.
- Shift power rose by 2.4% to 24.98 mW, functional power by 0.4% to 157.97 mW.

2 Build n2: the slew limit from placement on
============================================

The layout constraints held data slews to 1 ns from placement on, and ``clock_branches.tcl``
delayed the register trees where the SRAM branch could not lead them by its offset. The register
trees came out 0.9 ns longer than in n1 (group means 4.3 to 4.6 ns against 3.5 to 3.7 ns at the
slow corner after the tree), the stage report read +0.489 ns of functional setup after routing,
and the hold buffers rose past 2,000. The build was not timed further.

3 Build n3: the slew limit on routed wires alone
================================================

With the limit only in the routed repair, the tree was that of n1, and one buffer ahead of the
register trees (0.168 ns) set the SRAM offset to 0.936 ns. The hold buffers fell to 717. Three
faults stood.

- The routed repair mended 261 slews on routed wires, but left two nets at 2.75 ns, over the
  cells' 2.507 ns, and sign-off's electrical check failed.
- It also rebuilt the ``scan_en`` tree into the record SRAM's BIST pins, and capture setup fell
  to +0.750 ns.
- Only the pixel registers moved. The status acknowledge crossing from the fabric clock then
  needed a 0.36 ns hold cell, and its 2.0 ns bound fell to +0.809 ns.

4 Build n4: the recipe of the release
=====================================

The limit of 1 ns stands in the repairs after the tree and after global routing, and the fabric
registers are delayed by as much as the pixel registers.

.. code-block:: text

   clock_branches: 52 SRAM clock pins on 13 leaves, 0 delay cells, 1 on the registers, registers at 2.544 ns, SRAMs at 1.609 ns, offset 0.936 ns
   clock_branches: 306 fabric registers, 2 delay cells, at 2.561 ns against 2.541 ns, 2.372 ns before

The repair after global routing mended 42 slews, 96 capacitances and 285 fanouts with 338 buffers
and 190 resized cells. Sign-off's timing, electrical and power checks passed.

.. table:: Builds n1 to n4 against release 1.5

   ==============================  ===========  ========  ========  ========  ========
   Figure                          route-k10-l  n1        n2        n3        n4
   ==============================  ===========  ========  ========  ========  ========
   Setup, func (ns)                +0.843       +0.768    (+0.489)  +0.809    +0.950
   Setup, shift (ns)               +2.172       +1.707    (+1.938)  +1.597    +2.052
   Setup, capture (ns)             +1.545       +1.571    (+1.835)  +0.750    +1.906
   Hold (ns)                       +0.048       +0.087    (-0.046)  +0.081    +0.093
   Hold buffers                    712          1,076     2,032     717       797
   SRAM offset at placement (ns)   0.843        0.767     0.801     0.936     0.936
   Functional power (mW)           157.32       157.97    n/a       157.93    158.07
   Shift power (mW)                24.40        24.98     n/a       n/a       25.03
   Electrical check                pass         pass      n/a       fail      pass
   ==============================  ===========  ========  ========  ========  ========

Figures of n2 in parentheses are the flow's own stage report after routing, not sign-off's.

5 Hold buffers of build n4
==========================

``make hold-triage`` on n4 (its sign-off timing from the ``--only`` run) counts 797 hold buffers:
425 on SRAM functional pins, 262 on register D pins, 72 on SRAM BIST pins, 25 on output ports and
13 on scan data pins; none after the tree, 237 after global routing and 560 in the routed repair.
Of the D pins, 142 buffers serve the configuration crossing from ``u_csr.send_q`` to
``u_csr.shadow`` in the test modes at the fast corner. The fabric branch reached its target with
two delay cells, which do not follow the clock buffers across the corners, so at the fast corner
the fabric registers launch early against the pixel registers. A branch of buffers alone would
spare most of these; the release layout keeps n4 as it is. The margin that covers every
register and SRAM endpoint under 0.4 ns is 0.073 ns (p99.9 0.064 ns), so the routed margin of
0.08 ns stands.

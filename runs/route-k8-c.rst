..
   ----------------------------------------------------------------------------
   route-k8-c.rst : repair on extracted wires, first sign-off
   ----------------------------------------------------------------------------

==============================================================
route-k8-c: repair on extracted wires and the first sign-off
==============================================================

This run rebuilt the layout of run route-k8-b from the same sources, with two
changes after detailed routing. Repair cells left the read register fences,
since the legality check of sign-off counted a hold buffer of one fence in
the neighbouring fence where two overlap in the 138 um channel below the
second stage pair (run route-k8-b had the same fault). Setup and hold were
then repaired once more on the extracted wires with 0.2 ns of margin. The
router kept the first round (setup slack 0.098 to 0.237 ns by its own
extraction, 326 hold buffers) and took the second back, since most of its
cells found no room in the crowded channels.

.. table:: Routed slack by the open timer, nominal extraction, run route-k8-c

   =======  ======  ==========  ==========  ==========  ==========
   Mode     Corner  Setup WNS   Setup TNS   Hold WNS    Hold TNS
                    (ns)        (ns)        (ns)        (ns)
   =======  ======  ==========  ==========  ==========  ==========
   func     slow    +0.270      0.000       +0.230      0.000
   func     fast    +2.658      0.000       -0.006      -0.006
   shift    slow    +0.706      0.000       +0.230      0.000
   shift    fast    +3.333      0.000       -0.028      -0.140
   capture  slow    -0.013      -0.024      +0.230      0.000
   capture  fast    +2.977      0.000       -0.006      -0.006
   =======  ======  ==========  ==========  ==========  ==========

The clock arrivals of the layout are given below for func mode. The SRAM
pins are clocked 0.63 to 0.74 ns ahead of the mean register of each group at
the slow corner, and the group means lie within 0.11 ns of each other.

.. table:: Clock arrival by group, func mode, run route-k8-c

   ========  =====================  =====================
   Sinks     Slow min / mean / max  Fast min / mean / max
             (ns)                   (ns)
   ========  =====================  =====================
   SRAMs     1.852 / 1.960 / 2.336  0.833 / 0.933 / 1.268
   group 0   2.540 / 2.701 / 3.591  1.161 / 1.288 / 1.899
   group 1   2.492 / 2.606 / 2.743  1.175 / 1.223 / 1.290
   group 2   2.495 / 2.592 / 2.715  1.176 / 1.219 / 1.273
   group 3   1.876 / 2.591 / 2.814  0.900 / 1.255 / 1.437
   ========  =====================  =====================

In shift mode the edges of neighbouring groups stand at least 8.90 ns apart
at the slow corner (group 0 latest at 3.797 ns, group 1 earliest at
12.698 ns) and 9.28 ns at the fast one.

The sign-off run on this layout (max RC at the slow corner, 1.12 times the
nominal capacitance) failed on three checks, all at the two lower SRAMs of the
first two columns (stages 4 and 6), whose pins face the 138 um channel:

.. code-block:: text

   FAIL  electrical   slew/func/slow: 103 pins over; worst g_stage[5] ... A_DIN[13] 2.509 ns (at most 0.5952)
   FAIL  slack        setup/func/slow: -0.136 ns, column_bist_q[0][0] to g_stage[3] ... A_BIST_DIN[21]; 7 endpoints
                      setup/capture/slow: -0.462 ns, scan_en to g_stage[3] ... A_MEN; 8 endpoints
   FAIL  clocks       slew/func/typ: 414.61 ps (at most 150), g_stage[4] ... column_right[4]; 13 of 8734 pins
                      port_skew/capture/slow/test_clk: 1.014 ns (at most 0.5); 145 of 8730 port registers
                      port_skew/func/slow/hclk: 0.666 ns (at most 0.5); 14 of 112 port registers

The drivers of these SRAM pins stand in the south band, 240 um below pins that
face the channel above the SRAM, and their wires run round the SRAM (0.26 pF
from a delay cell to one data pin). The channel between the lower and upper
pair of each column is 138 um high and holds both pairs' read registers in
overlapping fences, the repair buffers and the BIST broadcast, so the
legalizer moved cells out of it. The channel between the upper pairs is
500 um high. The fix is in the floorplan: the channel heights follow the
cell area of the units that face them, and the lower channel needs the
BIST broadcast, the fences and the repair cells counted in.

The rest of the sign-off passed on this layout: placement, grid, antenna,
routing, macros, parasitics, corners, crossings, equivalence, gate-level
simulation, DRC (main rules, the extra rules left out) and LVS. Power and IR
were signed off once for each workload.

.. table:: Power and static IR drop, run route-k8-c

   ================================  ==========  ===========  ===========
   Workload                          Power (mW)  Drop (mV)    Drop (%)
   ================================  ==========  ===========  ===========
   dense swath, ``test=workload``    132.6       8.44         0.70
   shift, ``test=shift``             22.8        1.66         0.14
   ================================  ==========  ===========  ===========

Not judged on this layout by the flow: the shift simulation through every
chain and the other checks of the project's own scripts, which ``make
signoff`` runs after the sign-off command.

..
   ----------------------------------------------------------------------------
   route-k10-j.rst : port references of the repair scenes
   ----------------------------------------------------------------------------

=================================================
route-k10-j: port references of the repair scenes
=================================================

This run is two development builds from the clock tree step on, on the synthesis, floorplan and
placement of the rebuild of release 1.4, at eight threads. The first, at commit 7c6cb83, balances
the test control clock branches with buffers alone. The second, at commit 8a54457 (layout j2),
also reads each mode's constraints with the SRAMs counted as macros. Layout j2 was timed by
``signoff run --only timing`` and broken down by ``make hold-triage``. Each build took 10 to 14
minutes, and the first was overwritten by the second before it was timed by sign-off.

1 Diagnosis
===========

The first build still lost setup on the paths from ``m_axis_tready``, 0.237 ns by the flow's own
report after routing. Its hold buffers ``hold77421`` and ``hold77916`` sat at the input itself.
Timed in the repair's own scenes, the input's hold path in shift mode began at a reference of
0.61 ns at the fast corner, and sign-off's at 0.96 ns. The constraints take as reference the
register nearest the mean arrival of ``test_clk``. In shift mode ``test_clk`` clocks directly only
six control registers and the 52 SRAM clock pins. Sign-off leaves the SRAMs out, but the router's
timer does not mark them as macros, so their early pins pulled the mean 0.35 ns early and an SRAM
pin became the reference. Every tester input then needed 0.35 ns more hold delay in the repair
than at sign-off. The change of the test control branches had no part in this, and it stays
because buffers follow the tree's own cells across the corners.

2 Fix and result
================

While the repair scenes read the constraints, an instance of a block master counts as a macro,
and only the mode's own scenes are listed (``flow/mode_scenes.tcl``). The hold buffers on the
input went, and layout j2 gave the figures below, from ``signoff run --only timing``.

.. table:: Layout j2 against route-k10-h

   ===============================  ============  ============
   Figure                           route-k10-h   j2
   ===============================  ============  ============
   Hold buffers                     7,639         1,258
   Setup, func (ns)                 +0.997        +0.484
   Setup, shift (ns)                +1.723        +1.725
   Setup, capture (ns)              +1.098        +1.545
   Hold, worst (ns)                 +0.051        +0.085
   Clock-pin slew (ps)              114.0         91.2
   Port register spread (ns)        0.273         0.315
   ===============================  ============  ============

The hold buffers of j2 serve SRAM functional pins (558), register D pins (353), SRAM BIST pins
(226), output ports (114) and scan data pins (7). The scan data pins no longer take a buffer each:
on one clock leaf their slack without a buffer is about 0.207 ns, above the routed margin of
0.08 ns, and the chains now keep 8,106 of their 9,682 neighbours on one leaf.

The functional setup of +0.484 ns is still 0.5 ns short of release 1.4, on the same 60 paths from
``m_axis_tready``, which now carry no hold buffer. Their logic is slower. An inverter of the
smallest size drives the FIFO's load enable (0.70 ns at the slow corner), because the repairs now
stop at zero setup slack in the modes' own constraints. In release 1.4 the repair after the tree
took every path to +1.28 ns in the merged constraints. A few graph builder paths and one SRAM
read path lie between +0.77 and +0.98 ns.

3 Correlation
=============

The repair's slack minus sign-off's at the fast corner, for endpoints that the repair saw under
0.4 ns, is given below from ``make hold-triage`` on layout j2 (``HOLD_TRIAGE_BUILD`` a folder of
links to its layout and to its sign-off timing).

.. table:: Repair slack minus sign-off slack, layout j2, in ns

   ==============================  ======  =======  =======  =======
   Endpoints                       Count   Median   p99.9    Max
   ==============================  ======  =======  =======  =======
   SCD of a chain register         28,276  +0.004   +0.040   +0.067
   Register D                      19,487  +0.006   +0.071   +0.077
   SRAM functional pin             494     +0.003   +0.068   +0.068
   SRAM BIST pin                   330     -0.001   +0.037   +0.037
   Port paths, func                223     -0.003   +0.109   +0.109
   Port paths, shift               201     +0.001   +0.098   +0.098
   Port paths, capture             10,155  -0.009   +0.058   +0.119
   ==============================  ======  =======  =======  =======

The SRAM pins, stage 7's among them, now read within the register pins' figure. In shift mode the
ports still read 0.1 ns apart, with opposite signs for inputs and outputs: the repair takes the
fabric reset synchronizer as the reference of ``test_clk`` and sign-off the pixel one, which is
0.09 ns later at the fast corner. The inputs are therefore padded by up to 0.1 ns more than
sign-off needs, and the outputs, which read optimistic, lie at +0.30 ns and more at sign-off.

4 Fix that followed
===================

The repair after the tree now aims at +1.1 ns of setup on placement wires, so that routing leaves
+0.9 ns (run route-k10-k).

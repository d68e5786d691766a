..
   ----------------------------------------------------------------------------
   route-k10-k.rst : setup targets of the repairs in every mode
   ----------------------------------------------------------------------------

=======================================================
route-k10-k: setup targets of the repairs in every mode
=======================================================

This run is four development builds from the clock tree step on (k1 to k4), on the synthesis,
floorplan and placement of the rebuild of release 1.4, at eight threads, each timed by
``signoff run --only timing``. They look for the setup targets that give back the functional
setup of release 1.4 once the repairs time the modes' own constraints (run route-k10-j). Each build
took 7 to 12 minutes, and each overwrote the one before, after its timing and, for k2, a copy of
its routed database and logs.

1 Builds and results
====================

The builds differ in the setup target of the repair after the clock tree, on placement wires,
and of the routed repair, on extracted wires. Build k1 also left the repair scenes without the
layout constraints' capacitance limit. The table below gives the sign-off's figures, with setup at
the slow corner and hold at the worst mode and corner, in ns.

.. table:: Builds k1 to k4

   =====  =======  ======  ======  ===========  ===============  ======  =======
   Build  Commit   Target  Target  Setup, func  Setup, shift /   Hold    Hold
                   placed  routed               capture                  buffers
   =====  =======  ======  ======  ===========  ===============  ======  =======
   k1     696ff7c  1.1     0.2     +0.706       +2.125 / +1.577  +0.083  646
   k2     b9e4c31  1.1     1.0     +0.843       +2.172 / +1.545  +0.048  712
   k3     958be86  1.1     1.15    +0.791       +2.172 / +1.546  +0.074  712
   k4     a8ab602  1.4     1.0     +0.680       +2.270 / +1.231  -0.016  184
   =====  =======  ======  ======  ===========  ===============  ======  =======

Build k1 failed the electrical check: one net reached 320 fF at the slow corner against 300 fF,
and nine pins behind it a slew of 2.96 ns. The repair scenes had only the cells' limit of
0.3 pF, where the layout constraints hold nets to 0.26 pF for sign-off's 1.12 times the
capacitance at the slow corner. The scenes now set the same limit, and builds k2 to k4 passed.

2 Diagnosis
===========

The functional setup of every build is set by the 60 paths from ``m_axis_tready`` into the load
enable of the violation FIFO's output word. Their budget counts from the port reference, the
register nearest the mean arrival of ``pix_clk`` (2.86 ns at the slow corner, behind the clock
gate of shift group 2), while the FIFO's registers hang on the branch behind the gate of group 3,
0.6 ns earlier. In build k2 the router reads these paths at +1.00 ns and sign-off at +0.84 ns.

In build k3 the routed repair aimed at 1.15 ns and gained nothing: it resized two cells, and the
paths lost 0.05 ns in routing again. In build k4 the repair after the tree aimed at 1.4 ns. It
rebuilt more logic and took out more buffers, hold buffers among them, so that only 184 remained.
It also took the hold delay off the status acknowledge crossing, whose 2.0 ns bound it treated as
a setup path, and that crossing then missed hold by 0.016 ns in shift and capture at the fast
corner. The memory BIST checker's path fell to +0.68 ns.

3 Outcome
=========

The release keeps the targets of build k2, 1.1 ns after the tree and 1.0 ns routed. Its
functional setup of +0.843 ns is under the +0.9 ns aimed at, by the cause above, after three
attempts. The routed repair's hold margin of 0.08 ns stays. Build k2's hold triage gave 712 hold
buffers, 338 of them on SRAM functional pins, 143 on register D pins, 134 on output ports, 92 on
SRAM BIST pins and 5 on scan data pins. The release run route-k10-l rebuilds it from a clean
clone.

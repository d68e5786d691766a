..
   ----------------------------------------------------------------------------
   route-k10-i.rst : hold repair in every mode, first layout
   ----------------------------------------------------------------------------

=======================================================
route-k10-i: hold repair in every mode, a first layout
=======================================================

This run is a development build of commit d138b6d from the clock tree step on, with synthesis,
floorplan and placement taken unchanged from the rebuild of release 1.4 at commit e0d075e, on
eight threads. The clock tree, routing and finishing took 14 minutes. Its layout was timed by
``signoff run --only timing`` and not signed off further, and its databases were overwritten by
run route-k10-j.

1 Changes
=========

The routed layout of release 1.4 holds 7,639 hold buffers, three quarters of them one to a scan
data pin, and its routed repair keeps 0.2 ns of hold margin in the merged layout constraints,
which time the data ports on the functional clocks only. This layout changes four things.

- From the clock tree on, every repair times the three modes' own constraints at both corners,
  six scenes in all (``flow/mode_scenes.tcl``).
- Once the tree is built, each chain keeps its registers, its first and its last, and is put in
  order again so that registers on one leaf net follow each other
  (``flow/chain_leaves.tcl``).
- Each SRAM gets a leaf buffer at its four clock pins (``flow/clock_branches.tcl``).
- The repairs before routing keep no hold margin, and the routed repair keeps 0.08 ns.

2 Results
=========

The chain order changed as below, from the clock tree step's log.

.. code-block:: text

   chain_leaves: 8 chains, neighbours on one leaf 4052 before, 8106 after, path 300432 um before,
   352249 um after, 62 repair cells without loads removed

The hold buffers fell from 7,639 to 1,708: 1,437 from the repair after the clock tree, 143 after
global routing and 128 on the routed layout. Hold was met in every mode and corner, worst
+0.094 ns (func and capture, fast corner, ``g_stage[8].u_thin.u_window.input_right[3]``).

The table below gives the sign-off's worst slack at the slow corner against release 1.4, in ns.

.. table:: Worst slack, route-k10-h against route-k10-i

   ==============  ============  ============
   Figure          route-k10-h   route-k10-i
   ==============  ============  ============
   Setup, func     +0.997        +0.333
   Setup, shift    +1.723        +1.637
   Setup, capture  +1.098        +1.337
   Hold, worst     +0.051        +0.094
   ==============  ============  ============

3 Diagnosis
===========

The 60 functional endpoints under +1.0 ns were all on paths from ``m_axis_tready`` into the
violation FIFO's output word. Hold buffers placed after global routing
(``hold77770``, ``hold77880``) sat on the shared branch of that input, ahead of its fanout, and
cost these paths 0.66 ns against release 1.4. The repairs allow hold buffers to take setup slack
down to their setup margin of 0.2 ns. The endpoints that those two buffers were placed for were
not traced before the database was overwritten. The SRAM branch ended 0.107 ns late against
its 0.8 ns offset, because a delay cell that the branch took at the end overshot its target.

The status acknowledge crossing, newly bounded at 2.0 ns, read +0.573 ns, with a delay cell of
0.67 ns on it that the repair added for its hold in the test modes.

4 Fixes that followed
=====================

The test control clock branches are now balanced with buffers alone, which follow the tree's own
cells across the corners, and a delay cell on a clock branch may overshoot its target by a quarter
of its delay at most. Run route-k10-j builds the layout again with these changes.

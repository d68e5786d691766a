..
   ----------------------------------------------------------------------------
   route-k10-l.rst : release 1.5, hold buffers recovered at their causes
   ----------------------------------------------------------------------------

================================================================
route-k10-l: release 1.5, hold buffers recovered at their causes
================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 2174695 with an
empty build folder, at the pinned thread count of 8. The make took 62 minutes, of which the
layout took about 10. The RTL, bench, cases and synthesized netlist are those of release 1.4, and
so are the floorplan and placement: the placed DEF equals that of the rebuild of release 1.4 byte
for byte. From the clock tree on, the layout is that of build k2 of run route-k10-k, and its
clock-tree and routed DEFs equal that build's byte for byte.

1 Changes
=========

The changes against release 1.4 are listed below, each with the run that found its cause.

- Each chain is put in order again after the clock tree, by leaf and by branch, so that 8,106 of
  its 9,682 neighbours share a leaf, against 4,052 (runs hold-measure-k10-h and route-k10-i).
- Each SRAM has a leaf buffer at its four clock pins (run hold-triage-k10-g).
- From the tree on, every repair times the three modes' own constraints at both corners, with
  the SRAMs counted as macros when the port references are chosen (runs route-k10-i and
  route-k10-j).
- Hold is repaired without a margin before routing and with 0.08 ns on the routed wires, derived
  from the correlation by endpoint class (plan, section 4.7). Setup is repaired to 1.1 ns after
  the tree and 1.0 ns on the routed wires (run route-k10-k).
- The test control clock branches are balanced with buffers alone, and a delay cell on a clock
  branch may overshoot its target by a quarter of its delay.
- The constraints of func mode bound the status request crossing at 1.8 ns and the acknowledge at
  2.0 ns (design review, row H4).

2 Verdicts
==========

The sign-off's verdict lines are given below.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  slack        57 of 57 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aralia_src-workload: 30 passed; not applicable: lock, rebuilt, levels, record

The lock check had nothing to compare in the clone's folder; it passes in the working checkout
and in the release variant below. Power and IR for the shift workload passed. The project's own
checks passed except ``check-spare-list``: legalization after the clock tree moved 39 of the 480
spare cells by up to 1.92 um, so the list written from this layout differed from the committed
list of release 1.4. The list was written again from this layout and committed with the record
at 7909e08, and ``make check-spare-list`` then passed on the same build. The hand-off views
passed their read-back, and the exit criteria were gathered. The make therefore ended with
status 2 on that one check.

The release variant, ``signoff run signoff/aralia_src.toml --release -j 8 --out
build/signoff/release`` on the same build in a clean clone of commit 7909e08, is given in
section 7.

3 Figures against release 1.4
=============================

The figures below come from the sign-off of this run and of run route-k10-h, and the hold buffers
from ``make hold-triage`` on each build. Setup is at the slow corner, hold at the worst mode and
corner, power at the typical corner.

.. table:: Release 1.4 against release 1.5

   ==================================  ===============  ===============
   Figure                              route-k10-h      route-k10-l
   ==================================  ===============  ===============
   Hold buffers                        7,639            712
   Placed cells                        60,724           54,396
   Cell area (um2)                     1,086,615        1,023,924
   Utilization of the core             57.5%            56.2%
   Wire length (um)                    4,224,300        4,244,905
   Setup, func (ns)                    +0.997           +0.843
   Setup, shift / capture (ns)         +1.723 / +1.098  +2.172 / +1.545
   Hold (ns)                           +0.051           +0.048
   Clock-pin slew (ps)                 114.0            90.7
   Port register spread (ns)           0.273            0.294
   Functional power (mW)               157.90           157.32
   Shift power (mW)                    24.90            24.40
   Leakage, functional workload (uW)   17.0             16.0
   IR drop, functional / shift         0.874% / 0.171%  0.881% / 0.146%
   Shift edges, slow / fast (ns)       9.421 / 9.672    9.403 / 9.684
   Chains                              1,208 to 1,231   1,208 to 1,231
   ==================================  ===============  ===============

The release 1.4 power and leakage were timed again by ``signoff run --only power`` for both
workloads on a rebuild of its layout, which gave 157.90 mW and 24.90 mW as its record. The hold
buffers took 0.571 mW of the functional power and 0.464 mW of the shift power in release 1.4,
against 0.079 mW and 0.050 mW here. The chains' path grew from 300 to 352 mm, whose switching in
shift takes part of the saving back. The functional setup is under the +0.9 ns aimed at, for the
cause given in run route-k10-k: the budget of the 60 paths from ``m_axis_tready`` counts from a
register 0.6 ns later than the violation FIFO's registers.

4 Hold buffers
==============

The hold buffers of this layout are broken down below by ``make hold-triage`` with
``HOLD_TRIAGE_BUILD`` set to this run's build, at commit 7909e08. The tables are in
``runs/hold-triage-k10-l.csv``.

.. table:: Hold buffers by endpoint class, route-k10-h against route-k10-l

   ==============================  ===========  ===========  ==============
   Endpoint class                  route-k10-h  route-k10-l  Endpoints, l
   ==============================  ===========  ===========  ==============
   SCD of a chain register         5,711        5            4
   ``scan_in`` SCD                 1            0            0
   Register D                      833          143          126
   SRAM functional pin             796          338          155
   SRAM BIST pin                   247          92           61
   Output port                     51           134          66
   Total                           7,639        712          412
   ==============================  ===========  ===========  ==============

By step, 102 buffers came from the repair after the clock tree, 91 after global routing and 519
from the routed repair. By the modes that bind their endpoints at the fast corner (within
0.05 ns of the endpoint's worst), 504 serve func and capture, 94 capture alone, 66 shift and
capture, 38 func alone and 10 other combinations. The worst corner is always the fast one, in
capture for 585 and in func for 121. By area, the south band holds 195, the stage channels 31 to
136 each, the evaluator strip 48, the graph region 40 (3,214 in release 1.4), the column foot 37
and the record pins 1. The cells are ``sg13g2_buf_1`` (599), ``sg13g2_dlygate4sd3_1`` (94) and
others (19). The output ports that take buffers are ``hrdata`` (87), ``m_axis_tdata`` (39),
``hresp`` and ``irq`` (3 each) and ``hreadyout`` and ``m_axis_tvalid`` (1 each), now padded for the
test modes' budgets as well.

5 Correlation
=============

The repair's slack minus sign-off's at the fast corner is given below, for the endpoints that the
repair sees under 0.4 ns, by class. The port paths are compared mode by mode.

.. table:: Repair slack minus sign-off slack, route-k10-l, in ns

   ==============================  ======  =======  =======  =======
   Endpoints                       Count   Median   p99.9    Max
   ==============================  ======  =======  =======  =======
   SCD of a chain register         28,422  +0.004   +0.038   +0.066
   Register D                      19,613  +0.006   +0.067   +0.073
   SRAM functional pin             1,124   +0.008   +0.053   +0.053
   SRAM BIST pin                   1,292   +0.009   +0.053   +0.053
   Port paths, all modes           10,254  -0.006   +0.050   +0.102
   Port paths, shift               207     -0.010   +0.085   +0.085
   ==============================  ======  =======  =======  =======

The largest port figures belong to paths whose repair slack is above 0.4 ns. Under 0.4 ns the
port paths read at most +0.058 ns optimistic and under 0.3 ns at most +0.054 ns, so the ports
now correlate like the register paths, where release 1.4's read up to 0.31 ns apart in shift.
Every class stays under the 0.08 ns margin; the largest figure, +0.073 ns on a register D pin,
leaves 0.007 ns. The worst sign-off hold, +0.048 ns, is the status acknowledge crossing in the
test modes, which the repair read at +0.093 ns.

6 Floorplan areas
=================

``make report-regions`` on this run's build gave the figures below for the routed layout, against
run route-k10-h (run regions-k10-h). Density is cell area over free site area; the route use is
the global router's on a route of the routed placement.

.. table:: Areas, route-k10-h against route-k10-l

   =====================  ===========  ===========  ============  ============  ============
   Area                   Density h    Density l    Metal2 use l  Hold buffers  Gcells over
                                                                  h / l         100%, l
   =====================  ===========  ===========  ============  ============  ============
   Graph region           48.2%        46.1%        57.7%         3,198 / 40    4
   Evaluator strip        56.4%        48.6%        62.0%         1,235 / 48    0
   South band             55.4%        51.8%        29.0%         629 / 185     0
   Stage channels         30.8 to      28.8 to      30.5 to       398 to 480 /  0
                          56.7%        53.5%        45.7%         31 to 136
   Free south-east        1.3%         1.3%         9.5%          59 / 10       0
   =====================  ===========  ===========  ============  ============  ============

The graph region keeps its box. It is less dense than the west channels and holds 40 hold
buffers, its 4 gcells over capacity are those of release 1.4, and the core's overflow lies in the
gap beside stages 6 and 7. A wider region sized at a plan density of 0.45 would take its density
to about 40% (run regions-k10-h), but no path or overflow of this layout is limited by it, and
moving the region would place its 31,000 cells anew for no measured gain. The free south-east
stays as the room for the tree, repair and spare cells that the plan gives it.

7 Release variant
=================

The release variant, in a clean clone of commit 7909e08 on this run's build, gave the lines below
in 44 minutes. The kit's extra DRC rules are not run for a release of over 10,000 cells, as the
sign-off notes.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS aralia_src-workload: 32 passed; not applicable: rebuilt, levels

Release 1.5 is therefore signed off.

8 Not done
==========

- No ECO stage was needed: the routed layout met every check, so none was run.
- The functional setup stays under +0.9 ns (section 3). The repair's port reference of
  ``test_clk`` in shift mode still differs from sign-off's by 0.09 ns (design review, row I5).

..
   ----------------------------------------------------------------------------
   route-k10-g.rst : release 1.3, a new layout from a clean clone
   ----------------------------------------------------------------------------

=========================================================
route-k10-g: release 1.3, a new layout from a clean clone
=========================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 28700a8 with an
empty build folder, at the pinned thread count of 8. It builds release 1.3 from synthesis to GDS
on the floorplan and pins of release 1.2, runs the whole sign-off for the functional workload and
power and IR for the shift workload, then the project's own checks, the hand-off views and the
exit criteria. The make took 83 minutes, of which the layout took about 15 and the sign-off of the functional
workload 55. A development build of the
same sources (commit 7d93ef8 of the flow changes) gave the same netlists, layout and slack.

1 Changes
=========

The RTL holds update queues of 10 entries a class in the graph builder, up from 8, derived in the
plan (section 2.4) so that a run of 16 two-part pairs, which the density bound of the interface
specification allows, no longer overflows them. The fix of release 1.2 for ``hreadyout`` stands in
the RTL instead of a patch. The 152 new registers belong to the two class groups of the graph
builder, which put the chains 5.3% apart on a first placement, so the shift group of FIFO entries
0 and 1 moved from group 1 and 2 to group 3 (groups of 2,422, 2,416, 2,416 and 2,461 registers).

The layout keeps the outline, the macro placement rules, the supply taps and the regions of
release 1.2. A first placement of the new netlist moved 138 of the 191 signal pins, which the
frozen check caught, so the pin script now places every signal pin from a frame written from the
release 1.2 layout (``flow/release_1_2_pins.def``, written by ``flow/pin_frame.py``). After global
placement, 16 clusters of spare gates are added and marked as not to be touched (plan,
section 4.6).

At placement the functional mode read -0.144 ns on ideal clocks, and global routing left 117
overflowing tracks on 52 edges, all resolved by detailed routing (release 1.2: 119 on 48). After
the clock tree one path, into the BIST checker's ``fail_q`` far from its SRAM, read -0.457 ns, and
the routed repair closed it.

2 Verdicts
==========

The sign-off's verdict lines are given below.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent,
           1 set aside)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aralia_src-workload (not signed off): 30 passed; open: mutants; not applicable:
   rebuilt, levels, record

The control draw caught 19 of 20, mutant 95 among them, which the queue corner of the ``graph``
case catches since the queues grew (test plan, section 6). The own checks passed except
``make check-dense-runs``, which is a listed miss (section 5). The release variant, ``signoff run signoff/aralia_src.toml --release -j 8`` on the same
build in a clean clone of commit 1c2707d, which holds the record, gave the lines below in 58
minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL aralia_src-workload (not signed off): 31 passed; failed: mutants; not applicable:
   rebuilt, levels

The release bars allow no open item, so the open mutant check fails there.

3 Worst paths
=============

The worst setup and hold ends of each mode, at the slow and fast corners, are given below from
the sign-off's slack check.

.. code-block:: text

   setup/func/slow      +0.99744 ns  u_bist.check_data$_DFF_P_/Q to g_check[1].u_checker.fail_q/D
   setup/shift/slow     +1.8761 ns   haddr[10] to u_csr.hrdata[11]$_DFF_PP0_/D
   setup/capture/slow   +1.0984 ns   scan_en to u_graph.u_record_ram.g_256x32.u_macro/B_BIST_MEN
   hold/func/fast       +0.13208 ns  g_stage[7].u_thin.u_ram.bist_address_q[6]/Q to
                                     g_stage[7].u_thin.u_ram.g_512x32.u_macro/B_BIST_ADDR[6]
   hold/shift/fast      +0.14696 ns  scan_in[7] to u_csr.send_q[1]$_DFF_P_/SCD
   output_hold/capture/fast
                        +0.050916 ns u_csr.hrdata[28]$_DFF_PP0_/Q to hrdata[28]

The worst hold of the block is now an output of the register file in capture mode at the fast
corner, +0.051 ns against +0.121 ns on ``hreadyout`` in release 1.2. It is met, with less margin,
and it comes from the new clock tree of the south band, where ``test_clk`` reaches the ``hrdata``
registers early (``u_csr.hrdata[24]`` 0.206 ns before the mean of the port registers at the fast
corner).

4 Against release 1.2
=====================

The figures of this run are compared below with those of run eco-k10-a, release 1.2. Slack is the
sign-off's, in ns. Hold buffers are the cells that the flow's hold repair added.

.. table:: Release 1.3 against release 1.2

   ====================================  ==================  ==================
   Figure                                eco-k10-a (1.2)     route-k10-g (1.3)
   ====================================  ==================  ==================
   Cells after synthesis (sign-off)      39,488              41,212
   Logic cells                           37,916              39,629
   Registers                             9,569               9,721
   Placed cells                          58,114              60,724
   Hold buffers                          7,671               7,639
   Spare cells                           0                   480
   Cell area                             1,057,343 um²       1,086,615 um²
   Utilization                           56.88%              57.46%
   Setup, func, slow / typ / fast        +0.657 / +1.953 /   +0.997 / +2.229 /
                                         +2.654              +2.818
   Setup, shift, slow / typ / fast       +0.967 / +3.291 /   +1.723 / +3.381 /
                                         +4.112              +3.970
   Setup, capture, slow / typ / fast     +0.567 / +2.504 /   +1.098 / +2.852 /
                                         +3.621              +3.804
   Hold, func, slow / typ / fast         +0.566 / +0.337 /   +0.540 / +0.329 /
                                         +0.198              +0.132
   Hold, shift, slow / typ / fast        +0.234 / +0.172 /   +0.352 / +0.233 /
                                         +0.130              +0.118
   Hold, capture, slow / typ / fast      +0.242 / +0.191 /   +0.395 / +0.185 /
                                         +0.121              +0.051
   Clock-pin slew, typical               89.0 ps             114.0 ps
   Port register spread, capture         0.173 ns            0.273 ns
   Power, functional workload            157.2 mW            157.9 mW
   IR drop, functional workload          0.886%              0.874%
   Power, shift workload                 24.7 mW             24.9 mW
   IR drop, shift workload               0.147%              0.171%
   line_cycles                           512                 512
   Coverage, lines / branches            98.8% / 97.5%       99.1% / 98.2%
   Mutants, all / control                25 of 30 /          25 of 30 /
                                         19 of 20            19 of 20
   rtl_simulation_s                      44.6 s              39.7 s
   ====================================  ==================  ==================

Setup gained 0.34 to 0.76 ns at the slow corner, since the new layout's repair and tree differ
from those of release 1.1, on which release 1.2 was an ECO. Clock-pin slew and port register
spread rose and stay within 150 ps and 0.5 ns. The functional power rose by 0.7 mW with the
deeper queues.

5 Open
======

``make check-dense-runs`` fails on 10 of its 11 cases, streams inside the density bound that the
queues and merge tables do not hold (design review, rows G2 to G4), and stands in
``signoff/pending``. The mutant bar over all modules is missed with the same five survivors as
before (test plan, section 6).

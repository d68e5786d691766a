..
   ----------------------------------------------------------------------------
   route-k10-o.rst : release 1.6, end marks and a new layout
   ----------------------------------------------------------------------------

====================================================
route-k10-o: release 1.6, end marks and a new layout
====================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ddbf740 with an
empty build folder, at the pinned thread count of 8, in the project's parent folder so that the
lock check compares. The make took 52 minutes, of which the layout took about 13. The RTL holds
the end marks of review row R8, and the layout is new from synthesis in the frame of release 1.2,
on the recipe of release 1.5 with the two changes that the development builds of run
route-k10-n found. Its routed and final DEFs equal those of build n4 of that run byte for byte.

1 Changes
=========

The changes against release 1.5 are listed below, each with the run or review that found its
cause.

- The last four stages mark each free end and the pixels within three steps of it, and the
  classifier gives a marked pixel a width code above every layer, which the rule evaluator turns
  back into a width (interface specification, sections 4.2, 4.3 and 6.1; design review,
  section 11).
- Where the register trees come out too short for the SRAM branch to lead them by 0.8 ns, the
  registers of ``pix_clk`` are delayed by a buffer ahead of their trees, and those of ``hclk`` by
  as much (run route-k10-n, builds n1 and n3; plan, section 4.5).
- The repairs after the tree and after global routing hold data slews to 1 ns (run route-k10-n,
  builds n1 to n3; plan, section 4.7).

The clock tree step logged the branches below.

.. code-block:: text

   clock_branches: 52 SRAM clock pins on 13 leaves, 0 delay cells, 1 on the registers, registers at 2.544 ns, SRAMs at 1.609 ns, offset 0.936 ns
   clock_branches: 306 fabric registers, 2 delay cells, at 2.561 ns against 2.541 ns, 2.372 ns before
   clock_branches: violation interface 71 registers on 18 leaves, 0 branched, 0 delay cells, at 2.544 ns against 2.544 ns

2 Verdicts
==========

The sign-off's verdict lines are given below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 180 s
   PASS  bench        17 of 17 items passed, 363 s
   PASS  slack        57 of 57 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 419 s
   PASS  power        4 of 4 items passed, 774 s
   PASS  gatesim      24 of 24 items passed, 882 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  lvs          12 of 12 items passed, 1309 s
   PASS  mutants      2 of 2 items passed, 1439 s
   PASS  drc          3 of 3 items passed, 1643 s
   PASS  faults       2 of 2 items passed, 93 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aralia_src-workload: 31 passed; not applicable: rebuilt, levels, record

Power and IR for the shift workload passed. The project's own checks passed, among them the free
ends (``free_ends: pass, rules: 30 records received, 30 expected, 0 mismatches``), the 17 dense
cases, the 8 kept search cases, the runs of two-part pairs, the chains, the shift edges and the
spare list, which equals the list written from build n4. The hand-off views passed their
read-back, and the exit criteria were gathered. The make ended with status 0.

3 Figures against release 1.5
=============================

The figures below come from the sign-off of this run and of run route-k10-l, and the hold buffers
from ``make hold-triage`` on each build. Setup is at the slow corner, hold at the worst mode and
corner, power at the typical corner.

.. table:: Release 1.5 against release 1.6

   ==================================  ===============  ===============
   Figure                              route-k10-l      route-k10-o
   ==================================  ===============  ===============
   Logic cells (``make count``)        39,629           38,884
   Hold buffers                        712              797
   Placed cells                        54,396           54,140
   Cell area (um2)                     1,023,924        1,029,830
   Utilization of the core             56.2%            56.3%
   Wire length (um)                    4,244,905        4,219,901
   Setup, func (ns)                    +0.843           +0.950
   Setup, shift / capture (ns)         +2.172 / +1.545  +2.052 / +1.906
   Hold (ns)                           +0.048           +0.093
   Clock-pin slew (ps)                 90.7             96.9
   Port register spread (ns)           0.294            0.131
   Functional power (mW)               157.32           158.07
   Shift power (mW)                    24.40            25.03
   IR drop, functional / shift         0.881% / 0.146%  0.908% / 0.176%
   Shift edges, slow / fast (ns)       9.403 / 9.684    9.553 / 9.785
   Chains                              1,208 to 1,231   1,215 to 1,241
   Status crossings of 4.47 ns         1.69 ns          1.56 ns
   Coverage, lines / branches          99.07% / 98.23%  99.09% / 98.25%
   Mutants, all / control              26 of 30 /       26 of 30 /
                                       19 of 20         19 of 20
   ==================================  ===============  ===============

Functional setup is set by the paths from ``m_axis_tready`` into the violation FIFO's output word,
as in release 1.5 before the repair's references were fixed. The worst hold is now +0.093 ns in
every mode at the fast corner, between the two stages of the fabric reset synchronizer, and the
status acknowledge crossing, which set +0.048 ns in release 1.5, reads +0.102 ns in the test
modes. Functional power rose by 0.75 mW (0.5%), within the 1% aimed at.
Shift power rose by 0.63 mW (2.6%), which the instance power of the two shift runs breaks down as
below.

.. table:: Shift power by cell group, in mW

   ==========================  ===========  ===========  ======
   Group                       route-k10-l  route-k10-o  Change
   ==========================  ===========  ===========  ======
   Registers                   16.27        16.47        +0.20
   Clock tree and gates        5.42         5.70         +0.29
   Logic                       2.21         2.31         +0.10
   SRAMs                       0.46         0.50         +0.04
   Hold buffers                0.05         0.05         0.00
   Total                       24.40        25.03        +0.63
   ==========================  ===========  ===========  ======

The chains hold 9,805 registers against 9,715, the end marks' window and stage registers among
them, and in shift every register toggles, which accounts for about 0.15 mW of the registers'
share. The clock trees gained the delay buffers ahead of both register trees and their leaves
for the new registers, and the logic the 338 buffers of the slew repair after global routing.

4 Cells by unit
===============

``make count`` at commit ddbf740 against commit 4e8c7bc (release 1.5's RTL) gave the logic cells
below, buffers, ties and SRAMs aside, from a synthesis that keeps each unit.

.. table:: Logic cells by unit

   ========================  ===========  ===========  ======
   Unit                      Release 1.5  Release 1.6  Change
   ========================  ===========  ===========  ======
   Pixel input               439          431          -8
   Stages 1 to 6             4,944        4,964        +20
   Stage 7                   826          877          +51
   Stage 8                   829          874          +45
   Stage 9                   820          877          +57
   Stage 10                  828          886          +58
   Classifier                732          762          +30
   Graph builder             24,610       24,739       +129
   Rule evaluator            2,114        2,151        +37
   Register file             1,359        1,355        -4
   BIST and clock control    759          773          +14
   Total of the units        38,260       38,689       +429
   Flat netlist              39,629       38,884       -745
   ========================  ===========  ===========  ======

The end marks account for the rise in stages 7 to 10, the classifier and the evaluator. The graph
builder's RTL changed only in a field's name, so its figure and those of stages 1 to 6 move by the
mapping alone, and the flat netlist came out smaller for the same reason.

5 Hold buffers and margin
=========================

``make hold-triage`` on this run's build breaks the 797 hold buffers down as below (tables in
``runs/hold-triage-k10-o.csv``): none after the tree, 237 after global routing and 560 in the
routed repair.

.. table:: Hold buffers by endpoint class, route-k10-l against route-k10-o

   ==============================  ===========  ===========  ==============
   Endpoint class                  route-k10-l  route-k10-o  Endpoints, o
   ==============================  ===========  ===========  ==============
   SCD of a chain register         5            13           8
   Register D                      143          262          148
   SRAM functional pin             338          425          167
   SRAM BIST pin                   92           72           41
   Output port                     134          25           17
   Total                           712          797          381
   ==============================  ===========  ===========  ==============

Of the register D buffers, 142 serve the configuration crossing from ``u_csr.send_q`` to
``u_csr.shadow`` in the test modes at the fast corner, where the delay cells of the ``hclk``
branch run ahead of the pixel branch's buffer (design review, L4). The repair's slack minus
sign-off's at the fast corner, where the repair reads under 0.4 ns, is at most +0.073 ns over
every register and SRAM class (p99.9 +0.064 ns): SCD +0.073, register D +0.071, SRAM functional
+0.045 and SRAM BIST +0.036 ns. The port paths read at most +0.097 ns, in shift, at repair slacks
above the margin. The routed margin of 0.08 ns therefore stands.

6 Release variant
=================

The release variant, ``signoff run signoff/aralia_src.toml --release -j 8 --out
build/signoff/release`` on this run's build in a clean clone of the record commit 7aca41b, gave
the lines below in 36 minutes. The kit's extra DRC rules are not run for a release of over 10,000
cells, as the sign-off notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 1684 s
   PASS  drc          3 of 3 items passed, 1927 s
   PASS  faults       2 of 2 items passed, 218 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aralia_src-workload: 32 passed; not applicable: rebuilt, levels

Release 1.6 is therefore signed off.

7 Not done
==========

The kit's extra DRC rules are not run at this size, as the sign-off notes. The layout was not
built again with a buffer-only ``hclk`` branch (design review, L4). The integration notes' BIST
figures come from the final netlist of build n4 of run route-k10-n, which equals this run's
netlist by checksum.

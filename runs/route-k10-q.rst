..
   ----------------------------------------------------------------------------
   route-k10-q.rst : release 1.7, interface mends and a new layout
   ----------------------------------------------------------------------------

================================================================
route-k10-q: release 1.7, interface mends and a new layout
================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit dfdef2e with an
empty build folder, at the pinned thread count of 8, in the project's parent folder so that the
lock check compares. The make took 54 minutes. The RTL mends seven faults of the pixel input, the
status and BIST crossings and the ``hresetn`` guard, and the layout is new from synthesis in the
frame of release 1.2, on the recipe of build p6 of run route-k10-p. Its routed DEF equals that of
a development build of commit 5037d90 (``make gds`` at 8 threads) byte for byte, and the spare
list was written from that build before the run.

1 Changes
=========

The changes against release 1.6 are listed below.

- The beat count stays at 0 while no swath is open, a first-beat mark that ends a swath of fewer
  than 16 lines sets ``FRAME_ERROR``, and the line before such a mark is the swath's last line for
  the edge flag (interface specification, sections 3.1 and 4.4).
- Each handshake's receiving side is held in reset by a reset synchronizer of the other domain's
  reset, and the status sender with the fabric side. A BIST request is kept until the pixel side
  acknowledges it, and ``STATUS`` bit 1 comes from a register that changes with the copy
  (sections 8.2, 8.4, 9 and 10; design review, D4 and R6).
- The SRAM branch leads the mean register by at least 1.05 ns (was 0.80 ns), and the ``hclk``
  registers are delayed with buffers alone to 0.2 ns ahead of the ``pix_clk`` registers (run
  route-k10-p; plan, section 4.5).

The clock tree step logged the branches below.

.. code-block:: text

   clock_branches: 52 SRAM clock pins on 13 leaves, 0 delay cells, 1 on the registers, registers at 3.007 ns, SRAMs at 1.842 ns, offset 1.165 ns
   clock_branches: 310 fabric registers, 6 delay cells, at 2.771 ns against 2.807 ns, 2.092 ns before

2 Verdicts
==========

The sign-off's verdict lines are given below, in part.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    11 of 11 items passed, 170 s
   PASS  frozen       4 of 4 items passed, 203 s
   PASS  bench        17 of 17 items passed, 371 s
   PASS  slack        57 of 57 items passed, 537 s
   PASS  coverage     3 of 3 items passed, 816 s
   PASS  power        4 of 4 items passed, 850 s
   PASS  ir           2 of 2 items passed, 1150 s
   PASS  gatesim      24 of 24 items passed, 1166 s
   PASS  lvs          12 of 12 items passed, 1235 s
   PASS  mutants      2 of 2 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1732 s
   PASS  faults       3 of 3 items passed, 134 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aralia_src-workload: 31 passed; not applicable: rebuilt, levels, record

Power and IR for the shift workload passed. The project's own checks passed, among them the reset
skew check on the RTL and on the netlist (``reset_skew: pass, 2 rounds``), the free ends
(``free_ends: pass, rules: 30 records received, 30 expected, 0 mismatches``), the 17 dense cases,
the 8 kept search cases, the runs of two-part pairs, the chains, the shift edges and the spare
list. The hand-off views passed their read-back, and the exit criteria were gathered. The make
ended with status 0.

3 Figures against release 1.6
=============================

The figures below come from the sign-off of this run and of run route-k10-o, and the hold buffers
from ``make hold-triage`` on each build. Setup is at the slow corner, hold at the worst mode and
corner, power at the typical corner.

.. table:: Release 1.6 against release 1.7

   ==================================  ===============  ===============
   Figure                              route-k10-o      route-k10-q
   ==================================  ===============  ===============
   Logic cells (sign-off)              38,884           38,750
   Hold buffers                        797              871
   Placed cells                        54,140           53,701
   Cell area (um2)                     1,029,830        1,028,718
   Utilization of the core             56.3%            56.3%
   Wire length (um)                    4,219,901        4,208,742
   Setup, func (ns)                    +0.950           +0.883
   Setup, shift / capture (ns)         +2.052 / +1.906  +1.386 / +0.769
   Hold (ns)                           +0.093           +0.069
   Clock-pin slew (ps)                 96.9             94.3
   Port register spread (ns)           0.131            0.272
   Functional power (mW)               158.07           157.95
   Shift power (mW)                    25.03            25.71
   IR drop, functional / shift         0.908% / 0.176%  0.883% / 0.151%
   Shift edges, slow / fast (ns)       9.553 / 9.785    9.454 / 9.683
   Chains                              1,215 to 1,241   1,215 to 1,241
   Status crossings of 4.47 ns         1.56 ns          1.68 ns
   Coverage, lines / branches          99.09% / 98.25%  99.10% / 98.28%
   Mutants, all / control              26 of 30 /       26 of 30 /
                                       19 of 20         19 of 20
   ==================================  ===============  ===============

Functional setup is set by ``m_axis_tready`` into ``u_evaluator.u_fifo.out_word[53]``, as in
release 1.6, 17 ps under the +0.9 ns aimed at. Shift setup is set by ``haddr[11]`` into
``u_csr.hrdata[6]``, and capture setup by ``scan_en`` into the ``B_MEN`` pin of stage 1's SRAM,
whose clock leads the registers by the SRAM offset. The worst hold is +0.069 ns on the status
request into ``u_csr.u_status_receiver.u_req_sync.stage1_q`` in shift and capture at the fast
corner, where its 1.8 ns bound left the routed repair no room to add delay. The port register
spread is that of capture at the slow corner, set by the shift phase counter's register at
0.27 ns after the mean, within the 0.5 ns limit.

Functional power fell by 0.12 mW. Shift power rose by 0.68 mW (2.7%), but the shift workload
changed with the bench: the capture-mode case that catches mutant 20 runs before the shift, which
now starts at 4,317 ns instead of 713 ns, with another random fill. ``signoff run --only power``
for the shift workload on this run's layout, with the bench before that case (commit 2f18298's
testbench, whose shift starts at 713 ns as in release 1.6), gave 24.70 mW, 0.33 mW (1.3%) under
release 1.6. The instance power of the three shift runs groups as below. Why the later start
with its new fill draws 0.72 mW more in the registers and 0.52 mW more in the clock trees was not
traced.

.. table:: Shift power by cell group, in mW

   ==========================  ===========  ==============  ===========
   Group                       route-k10-o  route-k10-q,    route-k10-q
                                            earlier bench
   ==========================  ===========  ==============  ===========
   Registers                   16.47        16.35           17.07
   Clock tree and gates        5.70         5.44            5.96
   Logic                       2.31         2.37            2.20
   SRAMs                       0.50         0.49            0.45
   Hold buffers                0.05         0.05            0.05
   Total                       25.03        24.70           25.71
   ==========================  ===========  ==============  ===========

The groups of this run are taken from the sign-off's instance power by instance name and cell:
SRAM macros, the repair's hold buffers, the tree's buffers, delay buffers and clock gates, the
flip-flops, and the rest as logic.

4 Cells by unit
===============

``make count`` at commit 8875f60, whose RTL is that of dfdef2e, against release 1.6 gave the logic
cells below, buffers, ties and SRAMs aside, from a synthesis that keeps each unit.

.. table:: Logic cells by unit

   ========================  ===========  ===========  ======
   Unit                      Release 1.6  Release 1.7  Change
   ========================  ===========  ===========  ======
   Pixel input               431          438          +7
   Stages 1 to 6             4,964        4,993        +29
   Stage 7                   877          880          +3
   Stage 8                   874          882          +8
   Stage 9                   877          877          0
   Stage 10                  886          891          +5
   Classifier                762          768          +6
   Graph builder             24,739       25,043       +304
   Rule evaluator            2,151        2,184        +33
   Register file             1,355        1,385        +30
   BIST and clock control    773          793          +20
   Total of the units        38,689       39,134       +445
   Flat netlist              38,884       38,750       -134
   ========================  ===========  ===========  ======

The RTL changed in the pixel input, the graph builder, the register file and the top level's
connection of ``test_mode`` to the register file only, so the other units move by the mapping
alone. How much of the graph builder's 304 comes from its RTL change was not measured.

5 Hold buffers and margin
=========================

``make hold-triage`` on this run's build breaks the 871 hold buffers down as below (tables in
``runs/hold-triage-k10-q.csv``): none after the tree, 363 after global routing and 508 in the
routed repair.

.. table:: Hold buffers by endpoint class, route-k10-o against route-k10-q

   ==============================  ===========  ===========  ==============
   Endpoint class                  route-k10-o  route-k10-q  Endpoints, q
   ==============================  ===========  ===========  ==============
   SCD of a chain register         13           14           6
   Register D                      262          564          262
   SRAM functional pin             425          96           46
   SRAM BIST pin                   72           24           13
   Output port                     25           173          81
   Total                           797          871          408
   ==============================  ===========  ===========  ==============

The lead of 1.165 ns took the SRAM pins from 497 buffers to 120. Of the register D buffers, 134
serve the configuration crossing from ``u_csr.send_q`` to ``u_csr.shadow`` and 232 the status copy
``u_csr.copy_q``, all bound by shift and capture at the fast corner. A timing of the final layout
in capture mode at the fast corner, with sign-off's extraction, clocks ``u_csr.send_q[41]`` at
1.092 ns and ``u_csr.shadow[41]`` at 1.210 ns, and ``u_csr.snapshot_q[0]`` at 1.077 ns and
``u_csr.copy_q[0]`` at 1.237 ns: in the test modes the gated trees of the register file clock the
receiving registers of both crossings 0.12 ns and 0.16 ns after the sending ones (design review,
L4). The output port buffers sit mostly on ``m_axis_tdata`` and ``hrdata``.

The repair's slack minus sign-off's at the fast corner, where the repair reads under 0.4 ns, is at
most +0.081 ns over every register and SRAM class (p99.9 +0.070 ns): register D +0.065, SRAM
functional +0.081 and SRAM BIST +0.056 ns. The SRAM functional pin at +0.081 ns is one whose
sign-off hold is above 0.3 ns. The port paths read at most +0.109 ns, in capture, at repair
slacks above the margin. The routed margin of 0.08 ns therefore stands.

6 Release variant
=================

The release variant, ``signoff run signoff/aralia_src.toml --release -j 8 --out
build/signoff/release`` on this run's build in a clean clone of the record commit e1fc42d, gave
the lines below in 34 minutes. The kit's extra DRC rules are not run for a release of over 10,000
cells, as the sign-off notes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 182 s
   PASS  mutants      2 of 2 items passed, 1579 s
   PASS  drc          3 of 3 items passed, 1799 s
   PASS  faults       3 of 3 items passed, 232 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aralia_src-workload: 32 passed; not applicable: rebuilt, levels

Release 1.7 is therefore signed off.

7 Not done
==========

The kit's extra DRC rules are not run at this size, as the sign-off notes. The cause of the 67 ps
lost on the functional setup path against release 1.6 was not traced. The hold buffers of the
configuration crossing and the status copy in the test modes were not removed (design review,
L4). The timing of the crossings' clock arrivals in section 5 was run
from a script outside the project, on the final database with sign-off's fast extraction and the
capture constraints.

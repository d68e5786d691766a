..
   ----------------------------------------------------------------------------
   eco-k10-a.rst : release 1.2, the ECO build from a clean clone
   ----------------------------------------------------------------------------

========================================================
eco-k10-a: release 1.2, the ECO build from a clean clone
========================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 3133ce1 with an
empty build folder, at the pinned thread count of 8. The make first builds the routed layout of
release 1.1 from its frozen sources, which repeats run route-k10-f, and then runs the ECO stage of
``flow/eco.mk`` on it. Sign-off reads ``signoff/aralia_src_eco.toml``. The make took 103 minutes, of which the
release 1.1 layout took 17 and the ECO stage, with the synthesis of the fixed RTL, 7.

1 Fault and fix
===============

The interface specification (section 8.1) asks for ``hreadyout`` high and ``hresp`` OKAY while
``hresetn`` is asserted. In release 1.1 an ``hresetn`` asserted again within two ``hclk`` cycles
of its release, while a transfer was held by the start-up wait states, left ``hreadyout`` low for
up to two cycles inside that reset, because ``early_q`` and ``early_wait_q`` of the AHB slave have
no reset and ``hreadyout`` was ``ready_q`` and not ``early_pending``.

The bench case came first (``eco/ahb_reset_bench.patch``). It runs sixteen combinations in the
``ahb`` run: a read or a write started in the first or second cycle after an ``hresetn`` release,
and ``hresetn`` asserted again in either of the next two cycles, just after the rising edge or at
the falling edge. On the release 1.1 RTL (commit ad53cf2) the ``ahb`` run failed, with the other
eleven runs passing:

.. code-block:: text

   3018.2 ns  ERROR  read started in cycle 1 after the hresetn release, hresetn again in cycle 1
              after the address phase 1 ns after its rising edge: hreadyout 0 hresp 0 just after
              the assertion, in cycle 1 of hresetn
   ...
   42 errors
   BENCH FAIL

Seven of the eight combinations of each kind failed. The one that passed starts in the second
cycle and asserts ``hresetn`` in the second cycle after it, when the transfer has been served.
With the new bench, ``--only gatesim`` on the release 1.1 layout failed the same way on the
synthesized and on the final netlist, at every seed (``fail final/test=ahb: fails from seed1,
seed2, seed3, ones``).

The fix (``eco/ahb_reset_rtl.patch``) adds no register: the wait states of an early transfer
also need ``hresetn`` high at the pin, so ``hreadyout`` is ``ready_q`` and not
(``early_pending`` and ``hresetn``). The design review lists the fault and the hazards of the new
path as rows E1 to E3.

2 ECO
=====

The ECO is a script on the routed database, ``flow/eco.tcl``, which the make runs after building
the release 1.1 layout. It is not a metal-only change: the layout holds no spare cells, so the new
gates are placed in the free sites among the locked cells, and fillers give way to them.

1. The fixed RTL is synthesized with the release settings. Synthesis restructures the whole
   netlist for a change of one gate (its cell counts differ by type across the block), so the
   changed logic is found by proof, not by comparing netlists.
2. The release's scan chains are stitched into that netlist in their recorded order
   (``flow/eco_scan.tcl``), so that every scan pin of the database keeps its signal.
3. The router's take-over step pairs registers, blocks and ports by name and proves which of their
   inputs keep their signal. Of 52,724 inputs, one changed: the port ``hreadyout``. 2,229 nets
   were proved equal and none was left undecided. The changed cone is rebuilt from the new
   netlist and the gates left without a load are swept. Every start cell but the fillers is
   locked, so only the new cells are placed.
4. Detailed routing reroutes the changed nets. ``repair_design`` buffers the long ``hresetn``
   branch at its pin. Hold is mended only at the ends behind the new cells: the port cell of
   ``hreadyout`` steps to a delay cell until the end has the release's routed margin of 0.2 ns.
5. Antennas are checked, fillers placed again, and the stock flow's fill, report and GDS steps
   run as the flow variant ``eco``.

The cells of the change, from the ECO's report (``build/eco/final/eco.rpt``), are listed below.
All lie in the south band, between the ``hresetn`` pin and the ``hreadyout`` pin.

.. table:: Cells of the ECO

   ===================  ==========================  ========  ===================================
   Cell                 Master                      Change    Role
   ===================  ==========================  ========  ===================================
   ``_30866_``          ``sg13g2_a21oi_1``          added     the new ``hreadyout`` gate
   ``eco86280``         ``sg13g2_inv_1``            added     ``early_pending`` from the kept
                                                              NOR3
   ``eco86278``         ``sg13g2_tielo``            added     ties the NOR3's former ``ready_q``
                                                              input low
   ``eco86279``         ``sg13g2_dlygate4sd1_1``    added     port cell of ``hreadyout``, a delay
                                                              cell for hold
   ``load_slew86281``   ``sg13g2_buf_2``            added     buffer of ``hresetn`` at its pin
   ``output69391``      ``sg13g2_dlygate4sd2_1``    removed   the old port cell of ``hreadyout``
   ===================  ==========================  ========  ===================================

The take-over kept the old NOR3 of ``early_q``, ``early_wait_q`` and the inverted ``ready_q``,
and tied its third input low, rather than building a new OR gate. The ECO stage itself, from the
take-over to the final database, took about 3 minutes with 8 threads.

3 Sign-off
==========

The sign-off command passed 30 checks and left the mutant check open, with SIGNOFF OPEN as its
verdict. The frozen check compared the final layout with the release 1.1 layout of the same make
(``base/6_final.def``), and the fault case of the unfixed RTL failed the ``ahb`` run as it must:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 546 s
           note: placement: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  crossings    10 of 10 items passed, 446 s
   PASS  gatesim      24 of 24 items passed, 1463 s
   OPEN  mutants      1 of 2 items passed, 2724 s
   PASS  faults       1 of 1 items passed, 254 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aralia_src_eco-workload (not signed off): 30 passed; open: mutants; not applicable:
   rebuilt, levels, record

The frozen check found no change of ports, pins, pin order, outline, placement or clock tree
beyond the listed removal. Its figures are 5 cells added, 1 removed, 0 resized, 0 moved and 9
nets rerouted. The gate-level runs passed the new ``ahb`` case on the synthesized and the final
netlist at every seed. Equivalence compared the final netlist with the synthesis of the fixed RTL,
and the RTL check compared it with the fixed RTL. The mutant check drew the same 30 mutants as in
release 1.1 and left the same survivors (25 of 30 over all modules, 19 of 20 in control logic).

The figures of release 1.1 (run route-k10-f) and release 1.2 are compared below. Slack is the
sign-off's at each mode and corner. Only the hold of the capture mode at the fast corner moved,
where the worst end is now ``hreadyout`` behind its new delay cell. The logic cell count is taken
from the synthesis of the fixed RTL, which restructures the whole netlist; the layout itself holds
4 cells more than release 1.1.

.. table:: Figures, release 1.1 against release 1.2

   =====================================  =====================  =====================
   Figure                                 route-k10-f (1.1)      eco-k10-a (1.2)
   =====================================  =====================  =====================
   Setup func, slow / typ / fast          +0.657 / +1.953 /      +0.657 / +1.953 /
                                          +2.654 ns              +2.654 ns
   Hold func, slow / typ / fast           +0.566 / +0.337 /      +0.566 / +0.337 /
                                          +0.198 ns              +0.198 ns
   Setup shift, slow / typ / fast         +0.967 / +3.291 /      +0.967 / +3.291 /
                                          +4.111 ns              +4.112 ns
   Hold shift, slow / typ / fast          +0.234 / +0.172 /      +0.234 / +0.172 /
                                          +0.130 ns              +0.130 ns
   Setup capture, slow / typ / fast       +0.567 / +2.504 /      +0.567 / +2.504 /
                                          +3.621 ns              +3.621 ns
   Hold capture, slow / typ / fast        +0.242 / +0.191 /      +0.242 / +0.191 /
                                          +0.125 ns              +0.121 ns
   Clock-pin slew, port skew              89.0 ps, 0.173 ns      89.0 ps, 0.173 ns
   Worst capacitance, slow corner         272.4 fF               272.4 fF
   Power and IR, functional               157.2 mW, 0.886%       157.2 mW, 0.886%
   Power and IR, shift                    24.7 mW, 0.147%        24.7 mW, 0.147%
   Synthesized cells, logic cells         39,259, 37,723         39,488, 37,916
   Placed cells                           58,110                 58,114
   Cell area, utilization                 1,057,313 um2, 56.9%   1,057,343 um2, 56.9%
   Wire length, vias                      4,208.2 mm, 456,758    4,209.0 mm, 456,778
   Coverage, lines / branches             98.8% / 97.5%          98.8% / 97.5%
   Mutants, all / control                 25 of 30 / 19 of 20    25 of 30 / 19 of 20
   ``rtl_simulation_s``                   41.0 s                 44.6 s
   =====================================  =====================  =====================

The bench figure ``rtl_simulation_s`` rose with the sixteen new combinations of the ``ahb`` run.
Its wall time in that run rose from about 0.12 s to 0.17 s, and the rest of the rise is the load
of the sign-off run, in which the bench shares the machine with the other checks.

4 Own checks and hand-off
=========================

The project's own checks passed on the final netlist and layout of release 1.2, except the check
of runs of two-part pairs, whose runs of 14 to 16 pairs fail as in release 1.1 (design review V6,
listed in ``signoff/pending``):

.. code-block:: text

   check_chains: pass, 8 chains
   shift: pass, 8 chains, 1311 shifts of each group
   check_shift_edges: slow pass, closest groups 9.606 ns apart
   check_shift_edges: fast pass, closest groups 9.759 ns apart
   check_utilization: utilization 56.9%, target 56% +- 2 points
   pair_runs: pair_run_13 pass
   pair_runs: pair_run_14 FAIL, graph: record missing 010040300000307f (swath 0 line 12 ...)

The four-state reset check passed on the fixed RTL and on the final netlist. The hand-off views
were built from the ECO's final database and read back, every bad view of the fault cases failed
its read-back, and the exit criteria excerpts were written with every SRAM's BIST result named.
The Liberty models of release 1.2 carry a combinational arc from ``hresetn`` to ``hreadyout``,
which those of release 1.1 did not. ``make signoff`` exited with an error, because of the open
mutant item and the pair-run check.

5 Release variant
=================

``signoff run signoff/aralia_src_eco.toml --release -j 8`` ran on the same build in a clean clone
of commit 136941c, which holds the record and adds only the record file, CI's ``patch`` package
and a prerequisite of the cover harness's fault case (61 minutes). It ended in SIGNOFF FAIL with
31 checks passed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2443 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  faults       1 of 1 items passed, 212 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL aralia_src_eco-workload (not signed off): 31 passed; failed: mutants; not
   applicable: rebuilt, levels

Every recorded figure was met within its bounds, the frozen check passed again, and the only miss
is the mutant bar, which the release bars do not allow to stand open. Release 1.2 is therefore
not signed off, for the same reason as release 1.1.

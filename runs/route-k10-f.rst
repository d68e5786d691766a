..
   ----------------------------------------------------------------------------
   route-k10-f.rst : release 1.1 build from a clean clone
   ----------------------------------------------------------------------------

=================================================
route-k10-f: release 1.1 build from a clean clone
=================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit c394af8 with an
empty build folder, at the pinned thread count of 8. Release 1.1 changes no RTL, constraint or
flow setting against release 1.0 (run route-k10-e). It adds the graph builder's cases of mutant
rounds 4 and 5 (run mutants-k10), the cover harness, the check of runs of two-part pairs and the
documents. The make took 86.7 minutes.

1 Layout
========

The layout repeats that of run route-k10-e. The synthesized netlist, the final netlist and the
final DEF are equal to those of route-k10-e line for line, apart from their header comments, and
the GDS differs only in the date of its header. Every figure that the sign-off command wrote to
``runs/signoff.csv`` equals the committed record of route-k10-e, so the record file is unchanged.
The figures are compared below.

.. table:: Figures, run route-k10-f against run route-k10-e

   ===================================  ==================  ==================
   Figure                               route-k10-e         route-k10-f
   ===================================  ==================  ==================
   Setup, func / shift / capture, slow  +0.657 / +0.967 /   +0.657 / +0.967 /
                                        +0.567 ns           +0.567 ns
   Hold, worst of every mode and corner +0.125 ns           +0.125 ns
   Clock-pin slew, typical              89.0 ps             89.0 ps
   Port registers from their mean       0.173 ns            0.173 ns
   Worst capacitance, slow corner       272.4 fF            272.4 fF
   Power and IR, functional             157.2 mW, 0.886%    157.2 mW, 0.886%
   Power and IR, shift                  24.7 mW, 0.147%     24.7 mW, 0.147%
   Logic cells, placed cells            37,723, 58,110      37,723, 58,110
   Utilization (sign-off)               56.9%               56.9%
   Wire length, vias                    4,208 mm, 456,758   4,208 mm, 456,758
   DRC, LVS                             clean, 590 rules;   clean, 590 rules;
                                        607,287 instances   607,287 instances
   ``bench_line_cycles``                512                 512
   Coverage, lines / branches           98.8% / 97.2%       98.8% / 97.5%
   Mutants, all / control               21 of 30 / 15 of    25 of 30 / 19 of
                                        20                  20
   ===================================  ==================  ==================

2 Sign-off
==========

The sign-off command passed the same 28 checks as in route-k10-e and left the mutant check open,
with SIGNOFF OPEN as its verdict:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 2633 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aralia_src-workload (not signed off): 28 passed; open: mutants; not applicable:
   frozen, rebuilt, levels, faults, record

The five survivors over all modules change no output (test plan, section 6), so 25 of 30 is the
most that the default draw allows. The bench figure ``rtl_simulation_s`` was 41.0 s in this run,
against 37.8 s in release 1.0's sign-off. The runs of the bench share the machine with the other
checks in a sign-off run, and run by run in alternation on one pinned core the bench of release
1.1 took 31.7 s against 33.2 s for that of release 1.0 (run mutants-k10), so the rise comes from
the load of the run and not from the bench.

3 Release variant
=================

``signoff run signoff/aralia_src.toml --release -j 8`` ran on the same build in a clean clone of
commit 4d5ebc5, which holds the record and adds only documents, CI targets and the fix of the
pair-run check below (65.7 minutes). It ended in SIGNOFF FAIL with 29 checks passed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2916 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL aralia_src-workload (not signed off): 29 passed; failed: mutants; not applicable:
   frozen, rebuilt, levels, faults

Every recorded figure was met within its bounds, and the only miss is the mutant bar, which the
release bars do not allow to stand open. Its bench figure ``rtl_simulation_s`` was 43.6 s, again
with the bench sharing the machine with the other checks.

4 Own checks and hand-off
=========================

The project's own checks passed on the final netlist and layout, except the check of runs of
two-part pairs:

.. code-block:: text

   reset_x: pass, 868 samples and 51 reads with no unknown control output   (RTL and netlist)
   check_chains: pass, 8 chains, 3.2% across all chains (limit 5%)
   shift: pass, 8 chains, 1311 shifts of each group
   check_shift_edges: slow pass, closest groups 9.606 ns apart
   check_shift_edges: fast pass, closest groups 9.759 ns apart
   check_utilization: utilization 56.9%, target 56% +- 2 points
   pair_runs: pair_run_13 FAIL, case bound: meta.hex missing or made for K = 0
   pair_runs: pair_run_14 FAIL, graph: record missing 010040300000307f (swath 0 line 12 column 127 ...)
   pair_runs: pair_run_15 FAIL, graph: record missing 010040200000287f (swath 0 line 10 column 127 ...)
   pair_runs: pair_run_16 FAIL, graph: record missing 010040200000287f (swath 0 line 10 column 127 ...)

The runs of 14 to 16 pairs fail as expected, since the update queues hold 13 pairs (design
review V6), and the check stands in ``signoff/pending``. The run of 13 failed on the check
itself: its cases folder lacked the ``bound`` case that the ``graph`` run streams after the graph
case. Commit 4d5ebc5 links it, and the run of 13 then passes.

The hand-off views were built and read back, every bad view of the fault cases failed its
read-back, and the exit criteria excerpts were written with every SRAM's BIST result named.
``make signoff`` exited 1, because of the open mutant item and the pair-run check.

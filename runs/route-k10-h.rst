..
   ----------------------------------------------------------------------------
   route-k10-h.rst : release 1.4, the layout of 1.3 rebuilt and signed off
   ----------------------------------------------------------------------------

==================================================================
route-k10-h: release 1.4, the layout of 1.3 rebuilt and signed off
==================================================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit ffea5d6 with an
empty build folder, at the pinned thread count of 8. The RTL, constraints and flow are those of
release 1.3. The release changes the specification's density bound, the bench's dense-case
checks, the status age case of the ``ahb`` run and the project's own checks. The make took
82 minutes.

1 Layout
========

The synthesized netlist and the placed, clock-tree and routed DEFs equal those of run route-k10-g
byte for byte (``cmp`` on ``aralia_src.v``, ``placed.def``, ``4_cts.def`` and ``5_route.def``).
Every layout figure of the sign-off is therefore the same: setup +0.997 / +1.723 / +1.098 ns (func,
shift, capture, slow corner), hold +0.051 ns (``hrdata[28]``, capture, fast), clock-pin slew
114.0 ps, port register spread 0.273 ns, 39,629 logic cells, 60,724 placed cells, 7,639 hold
buffers, 57.5% utilization, IR drop 0.874% at 157.9 mW (functional) and 0.171% at 24.9 mW (shift).
A development build of commit 1916749 before the run gave the same DEFs and figures.

2 Verdicts
==========

The sign-off's verdict lines are given below.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aralia_src-workload: 31 passed; not applicable: rebuilt, levels, record

The mutant check caught 26 of 30 over all modules and 19 of 20 in control logic. Mutant 24, the
status copy one ``hclk`` later, is caught by the status age case of the ``ahb`` run, and the
survivors left are mutants 0, 2, 5 and 14 over all modules and 101 in control logic. The fault
check ran both fault cases of the configuration, the unfixed ``hreadyout`` and the late status
copy, and the ``ahb`` run failed on each.

The project's own checks passed: the shift simulation through every chain, the reset and chain
checks, the shift edges, the utilization, the pair runs, ``make check-dense-runs`` with all 17
cases passing the check of their class (the lines below), the bound checker on the bench's cases,
the eight kept search cases and the spare list. The hand-off views passed their read-back, and the
exit criteria were gathered, so the ``make`` ended with status 0.

.. code-block:: text

   dense_runs: dense_runs_1 beyond, work margin -48, pass, branch by branch in space and conductor
   dense_runs: dense_runs_line_ends inside, work margin 0, pass, every record exact
   dense_runs: dense_runs_work_at inside, work margin 0, pass, every record exact
   dense_runs: dense_runs_work_beyond beyond, work margin -1, pass, received records a subset
   dense_runs: dense_runs_sawtooth_66 beyond, merges margin -1, pass, received records a subset

The release variant, ``signoff run signoff/aralia_src.toml --release -j 8 --out
build/signoff/release`` on the same build in a clean clone of commit e895adc, which holds the
record, gave the lines below in 55 minutes. It runs the extra DRC rules as well.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  faults       2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS aralia_src-workload: 32 passed; not applicable: rebuilt, levels

Release 1.4 is therefore signed off.

3 Against release 1.3
=====================

The figures that differ from those of run route-k10-g are given below. Every other recorded
figure is equal.

.. table:: Release 1.4 against release 1.3

   ==================================  ==================  ==================
   Figure                              route-k10-g (1.3)   route-k10-h (1.4)
   ==================================  ==================  ==================
   Mutants, all modules                25 of 30 (83.3%)    26 of 30 (86.7%)
   Mutants, control logic              19 of 20            19 of 20
   Status age, oldest read             not measured        139.505 ns
   rtl_simulation_s                    39.7 s              42.1 s
   Shortest bench run (cycles)         1,504               4,873
   Coverage, lines / branches          99.1% / 98.2%       99.1% / 98.2%
   ==================================  ==================  ==================

The bench grew by the status age case, 128 pixel resets at stepped phases, and its runs took 42 s
in all, over the aim of 40 s, which the sign-off notes.

4 Not run
=========

The extra DRC rules ran in the release variant only. The hold triage of section 9 of the design
review reads run route-k10-g, whose layout this run repeats, and was not run again.

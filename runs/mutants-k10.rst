..
   ----------------------------------------------------------------------------
   mutants-k10.rst : three rounds of tests against the mutant survivors
   ----------------------------------------------------------------------------

================================================
mutants-k10: tests against the mutant survivors
================================================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and
the testbench must catch 26 and 14 of them. The control bar was met in every round at K = 10.
The bar over all modules was missed after three rounds of better tests for release 1.0, and again
after two further rounds for release 1.1, which caught every survivor that a port can show. The
five left over all modules change no output in zero-delay simulation, so 25 of 30 is the most
that the default draw allows, and the item stands open with that figure. The survivors, the test
that answers each and the reason for each one left are listed in the test plan (section 6). Each
round ran ``signoff run signoff/aralia_src.toml --only mutants`` with the default draw (``-j 4``
in rounds 1 to 3, ``-j 12`` in rounds 4 and 5).

.. table:: Mutants caught by round

   =====  ========================================  =================  =================
   Round  Tests added                               All modules        Control logic
                                                    (26 of 30 needed)  (14 of 20 needed)
   =====  ========================================  =================  =================
   1      a swath that follows the last line of     20 to 21           15 to 16
          the one before with no gap, with
          strokes on its first line under
          last-line strokes, at both line ends
   2      the ``test=shapes`` run worked out by     19 to 21           15
          the rules of R7 to R10, with blocks and
          wedges whose layers come from one
          neighbour in a late stage
   3      a block beside a short stroke two pixels  21 to 22           15 to 16
          thick, and a stroke one pixel thick
          that ends at the line end on the line
          before last of a swath
   4      the graph case's merge-table swaths:      22 to 25           16 to 18
          U-shaped combs of 60 merges in each
          class, spirals on the entries of
          mutants 7 and 98, hooks merging in the
          last pair, a space swath that fills and
          frees 63 entries, and the ``bound`` case
          of 126 parts of each class after it,
          and a conductor shortage marker west of
          a space branch in the ``overflow`` case
   5      the searched corner shapes of the case    25                 18 to 19
          search, which meet the update queue's
          bound with a merge of two touching roots
   =====  ========================================  =================  =================

Round 1 ran on the RTL before the rules of R7 to R10, and round 2 on the RTL with them, whose
window logic gave a new draw (19 of 30 before its tests). Round 3 ran on the frozen RTL.

Rounds 4 and 5 ran on the frozen RTL with the cases of the test plan's sections 2.1 and 6.1, at
commits 3bb399e and 8d714f2. Round 4 caught mutants 6, 7, 26, 98 and 102, and round 5 caught 95.
The report of round 5 reads:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 506 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
           note: survivor 0 (all): rtl/clock_gate.sv:12: ... g_entry[36].u_from_gate.u_cell
           note: survivor 2 (all): rtl/graph_priority_encoder.sv:26: ... padded[123] stuck at 1 ...
           note: survivor 5 (all): rtl/mbist_sequencer.sv:161: g_stage[0].u_thin.u_ram.bist[11] stuck at 1
           note: survivor 14 (all): rtl/skeleton_classifier.sv:206: u_classifier.out_pixels is never reset
           note: survivor 24 (all): rtl/handshake_receiver.sv:22: u_csr.u_status_receiver.ack inverted ...
           note: survivor 101 (control): rtl/graph_merge_table.sv:184: ... release_load stuck at 0 ...

The survivors left are of two kinds:

- Mutants that change no output in zero-delay simulation (0, 2, 5, 14 and 24 over all modules).
  Mutant 2 was checked formally. Its mutated netlist, with the mutant off and on, was compared
  by Yosys (``equiv_make`` with only ports and registers matched, then ``equiv_simple -seq 1``).
  All 44,595 signals but 2 were proven equal from equal register states, and the 2 left, 26
  register bits, stayed unproven in the same way when the netlist was compared with an
  unchanged copy of itself. The found flag of the free search is the OR of all requests, and the
  stuck input only chooses the group of eight, which is read only when a label is found.
- Mutant 101 in control logic, which needs a closed label released in the first cycle after a
  line end. Closes issued after a line end reach the update stage no earlier than its fifth
  cycle, so a close in its first cycle must be left over from the line before. The record stage
  serves one operation a cycle and closes last, so that needs more than about 512 record
  operations in one line, against 321 at most inside the density bound, and its cover count
  stays 0.

A third round was not run. Every survivor left was shown to need either a port effect that it
does not have or a stream beyond what the specification checks exactly, so no kind of case could
be aimed at it. The bar over all modules therefore stays open at 25 of 30.

The rounds ran with the output folders ``build/so_mutants`` and ``build/so_mutants_after`` (round
1), ``build/so_mutants_2`` and ``build/so_mutants_3`` (round 2), ``build/so_mutants_r3`` (round 3),
``build/so_mutants_r4`` (round 4) and ``build/so_mutants_r5`` (round 5). Every bench run passed with
no mutant on.

Bench time
==========

The twelve runs took 37.75 s together in round 3, under the 40 s that the check allows. The time
of one run on this machine varied by up to 1.7 times from one hour to the next, so the bench of
release 1.1 was timed against that of release 1.0 (commit 3311cb4) run by run in alternation on
one pinned core, as given below.

.. table:: Bench time by run, release 1.0 against release 1.1 (shortest of three alternated runs)

   =====================  ==============  ==============  ============  ============
   Run                    Simulated, 1.0  Simulated, 1.1  Wall, 1.0     Wall, 1.1
   =====================  ==============  ==============  ============  ============
   ``test=smoke``         164 us          147 us          1.19 s        1.09 s
   ``test=workload``      233 us          233 us          1.69 s        1.70 s
   ``test=rules``         756 us          599 us          7.76 s        5.28 s
   ``test=backpressure``  280 us          280 us          2.37 s        2.04 s
   ``test=overflow``      257 us          327 us          2.61 s        3.38 s
   ``test=ahb``           9 us            9 us            0.09 s        0.09 s
   ``test=bist``          254 us          236 us          2.69 s        2.45 s
   ``test=shift``         41 us           41 us           0.46 s        0.53 s
   ``test=swaths``        378 us          273 us          3.34 s        2.02 s
   ``test=shapes``        302 us          302 us          3.17 s        3.38 s
   ``test=graph``         320 us          770 us          2.33 s        5.68 s
   ``test=resets``        750 us          558 us          5.48 s        4.09 s
   =====================  ==============  ==============  ============  ============
   Total                  3,744 us        3,775 us        33.17 s       31.73 s
   =====================  ==============  ==============  ============  ============

Release 1.1's bench took 31.7 s against 33.2 s for release 1.0 in the same conditions, 4% less,
so it stays under the 40 s that release 1.0 met at 37.75 s. The cases of section 2.1 of the test
plan made room for themselves with shorter probe, smoke, rules and swaths runs and fewer idle
cycles in the resets run, and the graph run grew from 320 us to 770 us of simulated time.

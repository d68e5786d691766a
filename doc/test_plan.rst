..
   ----------------------------------------------------------------------------
   test_plan.rst : testbench runs, assertions and own checks
   ----------------------------------------------------------------------------

=====================
Aralia-SRC test plan
=====================

1 Method
========

The block is verified against the *Aralia-SRC skeleton rule checker interface*. A Python reference
model, written from that specification alone, computes the expected violation records and
counters of every test case. The case generator writes each case into ``tests/cases/`` with its
input beats, its limits and its expected records, and a header line that names the generator.

The self-checking testbench drives and observes only the ports of ``aralia_src`` at the default
K = 10. It streams a case, collects the records from ``m_axis`` and compares them with the
expected records as a set, because the order of records is free. It reads the counters over the
AHB slave. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog fails a run that
stops making progress. The runs are made in Verilator, as the sign-off command makes them, and in
the four-state simulator, where an unknown value on an output is visible. Every run also starts
once from a random register and memory state.

2 Test cases
============

The generated cases are listed below. The expected records of each case come from the model.

.. table:: Test cases

   ============  ===============================================================================
   Case          Content
   ============  ===============================================================================
   ``smoke``     One swath of 20 lines with a few traces, a spur, a break and a narrow gap.
   ``workload``  Two swaths of 20 lines of parallel strokes of both classes at a mean pitch of
                 9 pixels, with a few violations, streamed back to back. The first swath's
                 last four lines hold only every second stroke, and so do the second swath's
                 first ten lines, where the other strokes narrow to 3 pixels. The two lines at
                 the boundary together therefore hold as many parts as one line inside a
                 swath, and the case stays within the density bound across the boundary at
                 228 open parts in all.
   ``rules``     Every rule of each class, strokes of widths K and K+1 of both classes,
                 mixed-class pairs, regions too wide to reduce beside a narrow gap, a 3-pixel
                 trace between two 30-pixel pads, a 3-pixel gap opening into bare board, and a
                 300-pixel trace with a 3-pixel spur. Its fourth swath (swath 3) holds the
                 shapes of review rows R7 to R10: 45-degree traces of runs 3 to 6 between pads
                 in both directions, 45-degree fragments of runs 4 to 7 with free ends,
                 strokes crossing the first and last line and the line ends, a stub leaving a
                 masked pad and a broken trace whose one piece is joined to a pad. Its second
                 swath also holds two groups of stripes one pixel wide, in which 13 pairs in a
                 row hold a conductor and a space skeleton pixel (section 2.2).
   ``swaths``    Three swaths of 16 lines back to back with the same pattern and different
                 limits, so that their records differ only through the limits.
   ``overflow``  Two swaths of 16 lines. In the first, 126 conductor strokes one pixel wide take
                 every conductor label on the first line. A conductor stroke at an odd column
                 then starts on line 4 and meets a label shortage, and the pixel east of its
                 first pixel belongs to a space slot. Every eighth gap is too wide to reduce, so
                 the space class stays at 111 parts, and its branches are checked whole. The
                 second swath is at a mean pitch of 8 pixels, one step beyond the density bound,
                 with 256 open branches.
   ``fifo``      One swath of 16 lines in which more than 16 violations close in one line.
   ``graph``     Six swaths back to back, with every closed branch reported. The first three
                 fill the merge tables (section 2.1). The other three hold nested caps and cups
                 whose parts merge after other merges in the same line, hooks that merge in the
                 last pair, and thick strokes at both line ends.
   ``bound``     One swath of 16 lines of strokes and gaps 4 pixels wide, 126 open parts of each
                 class from the first line, every branch reported.
   ============  ===============================================================================

2.1 Merge tables and labels
---------------------------

The graph builder keeps a merge table of 64 entries and 126 labels for each class. The model
adds to the records a count of what the label stage uses (``resources`` in the model), which the
generator checks for every case at K = 8 to 12. It joins the pixels of a pair as one group, as
the label stage does, and counts per line and class the merges and the table entries in use (an
entry made in line y is used through line y+1). The label need of a line is its open parts plus
the labels still being freed in it, closed parts and merged parts of two lines before, which are
counted as busy for the whole line. A shortage can only occur where a part starts, and there the
need must not exceed 126. While labels are being freed, one more is counted, because a label
freed in the cycle before a new part reaches the ready register one cycle late. The update
queues and the issue slot are simulated pair by pair. The model can therefore show a case beyond
the density bound to be free of shortage, and ``meta.hex`` word 9 marks such a case.

The swaths of the graph case and the bound case are listed below, with the model's figures at
K = 10 (``python3 model/generate_cases.py``). Parts and label need are the largest of a line,
the need on lines where parts start. Merges and table entries are those of the merging class.

.. table:: Merge and label cases

   ========================  =========  ==============  ===============  ===================
   Swath                     Parts C/S  Merges in line  Table entries    Label need C/S
   ========================  =========  ==============  ===============  ===================
   graph 0, space release    124/126    11, then 52     63 space         124/126
   graph 1, conductor comb   120/120    60              60 conductor     122/123
   graph 2, space comb       118/120    46, then 14     60 space         121/120
   graph 3 to 5              120/120    20, then 19     39               122/122
   graph 6 and 7, corners    91/79      none            4 space          86/93
   bound                     126/126    none            none             126/126
   ========================  =========  ==============  ===============  ===================

The conductor comb holds 60 U shapes one pixel thick, which merge on line 10. A block too wide to
reduce east of it adds one space part, so that its lines 5 and 6 hold exactly 120 parts of each
class, 240 in all, the edge of the density bound. Its 40th and 59th
merges are spirals, a cap around a nested cap, whose merged label has pixels on the merge line
west of the merge and is looked up on the next line, and a 60th merge follows the 59th. The space
comb holds 45 U shapes, the 40th a spiral, then a hook that merges in the last pair of the same
line on table entry 45, and 14 U shapes that merge on the next line, 60 entries in all. A hook
is a stroke ending at column 1,022 met by a 45-degree stroke that reaches column 1,023 on the
line above. A U shape whose arm runs down the last column cannot merge there, because the arm
thins away against the border. The combs start at pair 1 and the hooks merge in pair 511.

The space release swath holds 63 U shapes, which take all 126 space labels and fill the space
table over two lines. The east arm of the last U shape starts a line early and takes the first
space label after the pixel reset. Two lines after the merges, while their table entries are
released, single space pixels start 21 new parts in pairs 84 to 124. Their position was found
by trying offsets along the line in simulation (see section 6). The bound case follows the graph
case after a flush with no pixel reset. At 126 parts of each class, a single label that the
merges leave busy shows as a shortage.

The comb of the design review, 60 strokes one pixel wide at a 12-pixel pitch stopping three
lines above a bar, makes no conductor merge, and 60 space merges in one line, where the space
skeletons between the strokes fork above each stroke's end and close under it. Strokes joined
to the bar at T junctions make no merge in either class, and neither does the comb turned over,
because junction pixels carry no label. The unit tests in ``tests/model/test_resources.py`` hold
these counts.

2.2 Queue bound
---------------

Every pair of a run in which both pixels are skeleton pixels of two parts ends a run in each
class, so each cycle pushes two updates into the queues, and the issue slot takes one. The two
queues of 8 entries, less the entry each class reserves for its open run, fill after 13 pairs. A
run of 13 pairs passes, and a run of 14 meets a queue shortage in the model and in simulation
of the RTL. A scratch case of four runs of 14 pairs, streamed in the ``test=graph`` run, counted
8 label overflow events and lost 8 records.

The specification allows runs of 16 pairs, so the RTL misses its bound by three pairs. The
rules case holds runs of 13 pairs. The runs of 13 to 16 pairs stand in a check of their own,
``make check-pair-runs``, outside the bench, because a failing run would stop the mutant check,
which needs every run to pass with no mutant on. It streams each case of
``tests/cases/pair_run_N`` (written by ``model/pair_run_cases.py``) as the ``graph`` run of its
own cases folder and fails unless every run passes. On the frozen RTL it gives the results below,
and it stands in ``signoff/pending`` until the RTL holds the bound. ``make
check-pair-runs-faults`` shows it failing on a case whose expected record is changed.

.. table:: Runs of two-part pairs, ``make check-pair-runs`` at commit 9515d0b

   ===============  ========  ===================================================
   Case             Pair run  Result
   ===============  ========  ===================================================
   ``pair_run_13``  13        pass
   ``pair_run_14``  14        fail, record missing (space, line 12, column 127)
   ``pair_run_15``  15        fail, record missing (space, line 10, column 127)
   ``pair_run_16``  16        fail, record missing (space, line 10, column 127)
   ===============  ========  ===================================================

3 Testbench runs
================

The bench has the twelve runs listed below. Each is selected by its plusargs, and the runs are
named as the sign-off command names them, after their plusargs. All twelve together must take
less than 40 s. The sign-off bench check (``signoff run signoff/aralia_src.toml --only
design,bench -j 4``) passed every run in output folder ``build/so_bench_r3``, with an
``rtl_simulation_s`` figure, the sum of the run times, of 37.8 s. The time of a run on this
machine varies by up to 1.7 times from one hour to the next, so the bench of release 1.1 was
timed against that of release 1.0 run by run, in alternation on one pinned core. It took 31.7 s
against 33.2 s (run mutants-k10). The simulated time of the twelve runs, from the ``$finish``
lines of the logs, went from 3,744 us to 3,775 us, because the probe, smoke, rules and swaths
runs were shortened to make room for the cases of sections 2.1 and 6.1.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 14 10 56 20

   * - Run
     - Case
     - Checks
     - Specification
   * - ``test=smoke``
     - ``smoke``
     - Records equal the expected set. ``RECORDS``, ``BRANCHES`` and ``SWATH`` read back as
       predicted.
     - 3, 4, 6, 8.1
   * - ``test=workload``
     - ``workload``
     - ``s_axis_tvalid`` held high across the swath boundary. Records equal the expected set with
       no label overflow. Prints ``FIGURE line_cycles N``, which must be at most 520. Its activity
       gives the functional power.
     - 3.2, 5.2, 7.1
   * - ``test=rules``
     - ``rules``
     - Width, space, spur and break of both classes. Strokes of widths K and K+1 against a
       minimum width of K+1 (see below). Mixed-class pairs, wide regions, narrow traces and
       gaps meeting wide areas, and a short spur on a long trace. Swath 3 holds the shapes of
       review rows R7 to R10. Runs of 13 pairs of two classes, with no label overflow.
     - 4.2 to 4.4, 6, 7.1
   * - ``test=backpressure``
     - ``workload``
     - ``m_axis_tready`` driven at random. Every expected record arrives exactly once.
     - 6.2, 7.2
   * - ``test=overflow``
     - ``overflow``, ``fifo``
     - Beyond the density bound ``LABEL_OVERFLOW`` counts and every received record is in the
       expected set. The space records of the first swath, beside the shortage marker, equal
       the expected set exactly. With ``m_axis_tready`` held low the FIFO keeps 16 records, the rest are
       counted in ``DROPPED``, and the 16 drain unchanged.
     - 7.1, 7.2
   * - ``test=shapes``
     - built in the bench
     - Strokes in copper on bare board (swath 0) and the same image inverted (swath 2):
       meanders with many merges in one line, nested U shapes, a staircase two pixels thick, a
       45-degree stroke five pixels thick, spurs at junctions masked at the free end and beside
       the junction, breaks, strokes along the swath border that thin away and strokes across
       it, a thick bar crossed by a bar and a thick 45-degree stroke, blocks and wedges
       whose layers come from one neighbour in a late stage, and a block beside a short
       stroke two pixels thick. The bench works out
       the records and ``BRANCHES`` itself by the rules of the stages and the classifier, on
       the whole image of each swath (see below). A swath of 16 lines follows swath 0 with no
       gap.
     - 4.1 to 4.4, 6
   * - ``test=graph``
     - ``graph``, ``bound``
     - Records and ``RECORDS`` and ``BRANCHES`` equal the expected values exactly, with no label
       overflow, for parts that merge in one line and are looked up after later merges, and
       for merge tables filled to 60 entries and more, and for the searched corner shapes of
       section 6.1. The bound case follows after a flush with no pixel reset, and its records
       and the counters since the reset are checked the same way.
     - 4.4, 7.1
   * - ``test=resets,``
       ``verilator+rand+reset+2``
     - ``swaths``
     - Each reset alone and both together, at the minimum length, in mid-traffic, from a random
       start state. ``hresetn`` alone starts in each ``hclk`` cycle of a commit, nine starts
       with up to five in one swath. ``pix_rst_n`` alone starts at two points and both resets
       at one point, spread over the commit and the status transfers around it. An access in
       the first cycle after each reset ends, as in the ``test=ahb`` run. The limits in use
       afterwards are always a set that was written, shown by a short swath whose records
       depend on them. Limits written and committed at once after both resets, while the fresh
       copy runs, are the ones the first swath uses.
     - 3.2, 8.1 to 8.4, 10
   * - ``test=ahb``
     - none
     - Reset value, access type and bits of every register. Unused addresses, ERROR responses to
       other sizes, write 1 to clear, ``irq`` and its enables, and a clear in the cycle of a new
       event. Transfers that start in the first or second cycle after ``hresetn`` rises, after
       ``hresetn`` alone and both resets, at the minimum length and at 337 ns (see below).
       From release 1.2 (``eco/ahb_reset_bench.patch``), a held read or write from the first
       or second cycle after an ``hresetn`` release, met by ``hresetn`` again in either of the
       next two cycles, after the rising or at the falling edge. ``hreadyout`` stays high and
       ``hresp`` OKAY from the assertion on at every ``hclk`` edge of that reset, and the first
       transfers after its release are served.
     - 8, 10, 12
   * - ``test=bist``
     - ``smoke``
     - BIST on every SRAM ends with ``done``, ``pass`` and an empty failing map. After each BIST
       that completes, the run prints ``BIST_STATUS`` and one line per SRAM n = 0 to K+2 from
       bit 16+n, ``bist: SRAM n NAME pass`` or ``FAIL``, where NAME is the SRAM's instance
       (``g_stage[n].u_thin.u_ram``, ``u_classifier.u_ram``, ``u_graph.u_label_ram``,
       ``u_graph.u_record_ram``). A request during traffic is refused and traffic is
       unaffected. A request during BIST is ignored.
       ``pix_rst_n`` during BIST reads back as not run, and traffic after BIST is correct.
     - 9, 12
   * - ``test=shift``
     - none
     - ``test_mode`` and ``scan_en`` high with ``test_clk`` at 10 ns, random fill on all eight
       ``scan_in`` ports for a few thousand cycles. Outputs stay known. Its activity gives the
       shift power.
     - 11
   * - ``test=swaths``
     - ``swaths``
     - Different limits in each of three swaths back to back. Gaps of 64 and of 100 cycles
       between swaths, and a first beat during a flush line. A ``COMMIT`` while a commit is busy
       sends the staging values of the later write.
     - 3.2, 5.2, 5.3, 12

The ``scan_out`` ports are tied low in the RTL until the flow inserts scan, so the
``test=shift`` run checks no chain content. Chains are checked on the netlist by the shift
simulation of section 5.

The second swath of the ``rules`` case holds a conductor stroke and a space gap of K pixels
and of K+1 pixels, between regions too wide to reduce, with a minimum width of K+1 for both
classes. At K = 10 the strokes of 10 pixels give width violations of width 10, with their last
pixel at column 44 (conductor) and 155 (space). The strokes of 11 pixels reduce to branches of
width 11, which break no rule and give no record. The run shows that they reduce, because it
checks ``BRANCHES`` exactly and a stroke left too wide would leave no branch.

The ``test=shapes`` run builds its image in the bench and works out its expected records and
``BRANCHES`` count itself, independently of the model and its cases. It applies the K thinning
stages of the specification to both classes of each swath, with the swath border set in the
thinning rule and the wide test and not set in the junction and endpoint tests, the staircase
term, tip trimming and the layer rule, then the classifier's wide, junction and endpoint tests
with endpoint weight 0 for masked pixels, and joins labelled pixels of one class into branches.
Both classes have a minimum width of 15, a spur length of 12 and a break length of 20 in every
swath, so every branch leaves a record that shows its width, endpoints, mask and edge bits.
At K = 10 the run expects 597 records and 597 branches. The reference model, given the same
three swaths once outside the bench, gives the same 597 records with the same sum, and at most
112 open parts of a class and 183 in all, inside the density bound.

The swath of 16 lines follows swath 0 with no gap. Stubs of five lines cross the boundary facing
each other at columns 3, 605 and 1020, and end pixels on the boundary lines count as free ends
with the edge bit set. A stroke along swath 0's last line faces bare board in the next swath,
and a stroke along the boundary swath's first line faces bare board in swath 0. Both thin away
only if no stage sees the other swath, because the border counts as set. The strokes across
the line ends are on neighbouring lines, at column 0 and column 1,023, so a window that sees the
other line end changes both. The boundary swath's line before last holds a stroke one pixel thick
from column 1,000 to the line end, over bare board. A stage whose last window of that line takes
its south row flag from the next swath's first line sees the swath's last line as outside, and
deletes the stroke's end pixel.

The bus is idle while ``hresetn`` is asserted, and ``hreadyout`` high with an OKAY response is
checked on every ``hclk`` cycle of it. A sequence of transfers then starts in the first or second
cycle after ``hresetn`` rises. Its first transfer is a write of ``CONTROL``, a read of ``ID`` or a
byte write, in turn, and a read of ``CONTROL`` follows. The first transfer must get one or two wait
states with an OKAY response (an ERROR for the byte write), so that it completes no earlier than
the third rising edge of ``hclk`` after the release. It must then be served: the read returns
``ID``, the word write reaches ``CONTROL`` and the byte write changes nothing. Every transfer
behind it gets no wait state. The limits are not written in these sequences, because the fresh
copy after both resets carries their reset values.

4 Assertions
============

The assertions listed below are active in every run.

.. table:: Assertions

   ========================  =================================================================
   Where                     Assertion
   ========================  =================================================================
   SRAM wrapper              No word is read and written through ports A and B in one cycle.
   SRAM wrapper              BIST never enables both ports in one cycle.
   Testbench                 Every record leaves within K+3 line times of 520 cycles, counted
                             from the last beat of the line that holds its branch's last pixel,
                             while ``m_axis_tready`` is high.
   Testbench                 ``s_axis_tready`` and ``m_axis_tvalid`` are low while ``pix_rst_n``
                             is asserted.
   Testbench                 No output is unknown after reset. This is checked in the four-state
                             simulator only.
   ========================  =================================================================

5 Own checks
============

The project's own scripts cover what the sign-off command does not measure. Each is seen to fail
once on a bad input, and a check that cannot run, finds a report section missing or cannot parse
a line fails. The scripts are listed below.

.. table:: Own checks

   ===================================  ===============  =========================================
   Check                                Runs in          Fails when
   ===================================  ===============  =========================================
   Model unit tests (``tests/model``)   CI               A hand-made image gives a record other
                                                         than its known answer.
   Case check                           CI               A committed case differs from what the
   (``model/check_cases.py``)                            model gives, or breaks the case format.
   Floorplan and scan rules             CI               Utilization is off 56% by more than 2
   (``scripts/check_floorplan.py``)                      points, or a keep-out, pin side, macro
                                                         orientation, routing layer or supply tap
                                                         count is wrong.
   Shift simulation                     full sign-off    A pattern shifted through any chain of
                                                         the final netlist comes out changed.
   Chain balance and groups             full sign-off    Two chains differ in length by more than
                                                         5%, or a chain holds a register of
                                                         another group.
   Shift edge spacing                   full sign-off    Two groups' shift edges are closer than
                                                         8 ns in STA arrivals at either corner.
   Four-state reset simulation          full sign-off    A control output is unknown after reset.
   Utilization against the outline      full sign-off    The final core is not 3:2, or its
                                                         utilization is off 56% by more than 2
                                                         points.
   ===================================  ===============  =========================================

The sign-off command runs the bench on the RTL and on the synthesized and final netlists, from
random starts, and measures coverage and mutants on it. Memory BIST on the final netlist is the
``test=bist`` run of that netlist simulation, whose log holds the per-SRAM lines.

6 Mutants
=========

The sign-off mutant check (``signoff run signoff/aralia_src.toml --only mutants``) was run at
K = 10 on the RTL with the specification's rules R7 to R10, before and after the layer shapes of
the ``test=shapes`` run (output folders ``build/so_mutants_2`` and ``build/so_mutants_3``), after
the block beside a short stroke and the stroke at the line end of the boundary swath
(``build/so_mutants_r3``), after the merge-table and label cases of section 2.1
(``build/so_mutants_r4``, commit 3bb399e) and after the searched corner shapes of section 6.1
(``build/so_mutants_r5``, commit 8d714f2). The draw is the same in all five. The figures are
given below, and the survivor numbers are those of ``mutants/mutants.csv``.

.. table:: Mutants caught

   ==============  ==============  ==============  ===============  ===============  ===============  ========
   Draw            ``so_mutants``  ``so_mutants``  ``so_mutants``   ``so_mutants``   ``so_mutants``   Bar
                   ``_2``          ``_3``          ``_r3``          ``_r4``          ``_r5``
   ==============  ==============  ==============  ===============  ===============  ===============  ========
   All modules     19 of 30        21 of 30        22 of 30         25 of 30         25 of 30         26 of 30
   Control logic   15 of 20        15 of 20        16 of 20         18 of 20         19 of 20         14 of 20
   ==============  ==============  ==============  ===============  ===============  ===============  ========

The figure over all modules stays below its bar. The five survivors left there were seen to
change no output in zero-delay simulation. On the fixed RTL and bench of
release 1.2 (``signoff/aralia_src_eco.toml``, run eco-k10-a) the check drew the same 30 and 20
mutants and caught 25 and 19, with the same survivors. On the RTL of release 1.3 (commit e455dcc)
it caught 25 and 18, with the same five survivors over all modules and mutants 95 and 101 in
control logic. Section 6.2 compares each survivor with the RTL at the ports. The survivors of
``build/so_mutants_3`` and later rounds, their state in ``build/so_mutants_r3`` and
``build/so_mutants_r5``, the test that catches each or the reason that it remains, and the cover
count of section 6.1 for the graph builder's survivors (space / conductor, over the six runs of
``make cover``) are listed below. A mutant that no port shows in zero-delay simulation is named as
such.

.. table:: Survivors

   ====  ===================================  ========  ========  ==================================
   No.   Mutant                               In r3     In r5     Test or reason
   ====  ===================================  ========  ========  ==================================
   0     Merge table: clock of one entry's    survives  survives  No port shows it by reasoning,
         source label inverted (space                             not proved (section 6.2)
         entry 36)
   2     Label pool: label 123 of one class   survives  survives  Proved equal at the ports
         reported free by the free search                         (section 6.2)
   5     BIST command: write bit stuck at 1   survives  survives  No port shows it in zero-delay
         at every SRAM                                            simulation, by reasoning, not
                                                                  proved (section 6.2)
   6     Graph builder: west marker test      survives  caught    ``test=overflow``: a space branch
         with the class of the west pixel                         whose first pixel follows a
         inverted                                                 conductor pixel that met a label
                                                                  shortage (``after_other_marker``
                                                                  8 / 0)
   7     Merge table: entry 58 loaded by      survives  caught    ``test=graph``, space release
         every insert (space)                                     swath: the latest merge's label
                                                                  is freed twice and handed out
                                                                  between the two frees
                                                                  (``insert_58_used`` 5 / 1)
   14    Classifier: output register bit not  survives  survives  No port shows it by reasoning,
         reset                                                    not proved (section 6.2)
   24    Status receiver: capture on the      survives  survives  Found different at ``hrdata``
         acknowledge instead of before it                         (section 6.2), within the
                                                                  latencies that the
                                                                  specification allows
   26    Merge table: entry 45 made at the    survives  caught    ``test=graph``: the space comb's
         line end never ages (space)                              merge in the last pair takes
                                                                  entry 45, and its label, never
                                                                  freed, shows as a shortage in the
                                                                  ``bound`` case (``merge_511``
                                                                  4 / 7)
   31    Thinning window, stage 9:            caught    caught    ``test=shapes``: a block beside a
         deletions of the south-east                              short stroke two pixels thick
         neighbour of an odd column masked
   95    Graph builder: merge reserved for    survives  caught    ``test=graph``: the searched
         two roots that touch (conductor)                         corner shapes of section 6.1
                                                                  (``touching_at_bound`` 2 / 1)
   98    Merge table: entry 39 target loaded  survives  caught    ``test=graph``: a spiral of the
         every cycle (space)                                      space comb on entry 39, looked up
                                                                  in the next line (``hit_39``
                                                                  1 / 1)
   101   Merge table: release not raised in   survives  survives  Needs more than about 512 record
         a cycle where a closed label is                          operations in one line, not
         freed (conductor)                                        proved (section 6.2)
   102   Merge table: entry 36 expires in     survives  caught    ``test=graph``: the spirals of the
         the line after the merge                                 conductor swaths on entry 36,
         (conductor)                                              looked up in the next line
                                                                  (``hit_old_late_36`` 1 / 1)
   106   Thinning window, stage 4: south row  caught    caught    ``test=shapes``: a stroke that
         flag updated in every cycle                              ends at the line end on the
                                                                  boundary swath's line before last
   ====  ===================================  ========  ========  ==================================

The mutated netlist names the entry of each merge-table mutant, and the cases put a merge on
that entry. Entry 58 of mutant 7 is loaded by every insert, so it never holds the only copy of a
merge. Its one port effect is that the label of the latest merge is freed twice in the release
burst two lines later. The space release swath (section 2.1) makes that label the lowest one, and
starts new parts during the burst, so that the label is handed out between the two frees and
then again to a second part. The new parts were placed by trying offsets along the line in
simulation of the mutant. Offsets of 130 to 200 columns show it, and the case uses 164.

The block for mutant 31 was found by applying the stage rules to random combinations of blocks,
bars and wedges, once as the specification gives them and once with stage 9 changed as the mutant
changes it, and keeping a shape whose branches differ. The bench does not hold the changed rules.
The stroke for mutant 106 follows from the timing of the row flags. The changed flag reaches only
the last window of a line, and differs there only when the line after next is the first line of a
swath or a flush line. The mutants 1 and 12, caught in ``build/so_mutants_3`` by the layer shapes, stay caught.

6.1 Cover counts and case search
--------------------------------

A cover harness (``scripts/graph_cover.sv``) is bound into the graph builder and reads its label
stage, merge tables and label pools. It is built with the testbench and the RTL outside the
sign-off bench, which must not reach inside the design. ``make cover`` builds it and runs the
``graph``, ``overflow``, ``workload``, ``rules``, ``swaths`` and ``shapes`` runs, and each run
prints one line ``cover NAME CLASS COUNT`` for each count and class (0 space, 1 conductor) at its
end. The target fails when a count line is missing or cannot be parsed, and checks nothing else.
``make cover-faults`` shows it failing on a harness without the ``hit_39`` count.

The counts and their totals over the six runs of the committed cases of release 1.1 are given
below (space / conductor), from ``make cover`` at commit 772343b. The mutated netlist places mutants 95, 101 and 102 in the conductor class, and
mutant 102 changes entry 36 alone.

.. table:: Cover counts of the committed cases

   ======================  ===========================================================  =======  ==========
   Count                   Condition                                                     Mutant   Total
   ======================  ===========================================================  =======  ==========
   ``touching_roots``      Group with two touching roots above (pixels 2p and 2p+1)     95       246 / 272
   ``touching_at_bound``   The same, with queue room exactly what the group needs       95       2 / 1
   ``release_on_close``    Merge-table release loaded while a closed label is freed     101      0 / 0
   ``hit_new``             Lookup that hits a NEW entry                                 102      0 / 0
   ``hit_old``             Lookup that hits an OLD entry                                102      29 / 56
   ``hit_old_late``        The same, from the third cycle after the line end            102      29 / 56
   ``hit_old_late_36``     The same, on entry 36                                        102      1 / 1
   ``hit_expired``         Lookup that hits an EXPIRED entry                            102      0 / 0
   ``entries_most``        Most merge-table entries in use                              7        63 / 60
   ``insert_58_used``      Insert while entry 58 is in use                              7        5 / 1
   ``hit_39``              Lookup that hits entry 39                                    98       1 / 1
   ``merge_511``           Merge in the last pair of a line                             26       4 / 7
   ``busy_most``           Most labels busy                                             2        126 / 126
   ``take_123_busy``       Label taken while labels 1 to 123 are busy                   2        12 / 14
   ``after_other_marker``  Pixel right after a marker pixel of the other class          6        8 / 0
   ``after_own_marker``    Pixel right after a marker pixel of its own class            6        0 / 0
   ``line_ops_most``       Most record operations of the class in one line              101      175 / 184
   ``line_all_ops_most``   Most record operations of both classes in one line           101      301 / 301
   ======================  ===========================================================  =======  ==========

The ``graph`` run reaches 126 busy labels of each class in its ``bound`` case and its space
release swath, which the model shows free of shortage, and the ``overflow`` run beyond the bound,
where the run accepts any subset of the expected records.

``model/search_cases.py`` draws candidate swaths of five families by seed (spirals with their
cups on two lines, corners beside 1-pixel combs, combs, a field of strokes ending before a field
of U shapes, and a mix of these), rejects those beyond the density bound by the generator's
checks, writes each as a ``graph`` case and scores it with the harness. Candidates that reach the
count of mutant 95, 101 or 102 are run on the mutated design with the ``test=graph`` run, and a
run without ``BENCH PASS`` catches the mutant. The kept candidates are listed below, each of two
swaths of 20 lines. ``kept_swaths()`` returns their four swaths, which together give the counts
in the last row at 186 open parts, 98 space and 104 conductor, and a pair run of 13.

.. table:: Kept candidates

   ===================  =================================================  ==============  =============
   Candidate            Counts (space / conductor)                         Mutants caught  Simulated
   ===================  =================================================  ==============  =============
   spirals, seed 1      ``hit_old_late_36`` 1 / 1, ``hit_39`` 1 / 1,       98, 102         232,652 ns
                        ``entries_most`` 41 / 40
   corners, seed 11     ``touching_at_bound`` 2 / 1                        95              232,652 ns
   both, four swaths    as above                                           95, 98, 102     406,942 ns
   ===================  =================================================  ==============  =============

The search was run for seeds 1 to 24 of each family (``model/search_cases.py --bench
build/cover/obj/cover --root build/search/t5`` with every family named). Its outcome is given
below, where a candidate fails when its run fails on the unchanged RTL.

.. table:: Search outcome, seeds 1 to 24

   ========  ======  ======  ==========  =====================================================
   Family    Passed  Failed  Beyond      Counts reached
                             the bound
   ========  ======  ======  ==========  =====================================================
   spirals   24      0       0           mutant 102 in 23 candidates
   corners   5       19      0           mutant 95 in 15 candidates, 3 of them passed
   closes    16      0       8           none
   mix       2       22      0           none
   combs     0       18      6           none
   ========  ======  ======  ==========  =====================================================

The three passing corners candidates that reach the count of mutant 95 (seeds 11, 17 and 24) each
catch it. The two swaths of seed 11, cut to 16 lines, close the ``graph`` case since round 5 of
section 6, and catch mutant 95 there. The spirals of seed 1 were not added, since the
``graph`` case's own spirals catch mutants 98 and 102. No candidate reached ``release_on_close``. Closed labels reach the update stage no
earlier than the fifth cycle after the line end, while the first release after a line end loads
in the first cycle, so mutant 101 needs closes left over from the line before. The record stage
takes one operation a cycle and serves closes last, so that needs about 515 record operations in
one line. The most in one line were 298 in the committed cases and 321 in the passing candidates.
Mutant 101 also leaks a label only, which shows only at the label bound.

Candidates of the comb, corner and mix families that the bound checks accept failed on the
unchanged RTL with label overflow, from a shortage of update-queue room. The smallest such stream
is given by the family ``pitch2``, whose seed is a count of 1-pixel conductor strokes at a pitch
of 2 pixels on lines 2 to 11 of a swath of 16 lines. Each pair between the first and the last
stroke holds two parts, so every line has a run of one pair fewer than the strokes. The results of
``model/search_cases.py --family pitch2 --seeds 13-17`` are given below.

.. table:: Runs of pairs of two parts on the unchanged RTL

   =======  ========  ===================  =========================================
   Strokes  Pair run  Run ``test=graph``   ``after_other_marker`` (conductor)
   =======  ========  ===================  =========================================
   13       12        pass                 0
   14       13        pass                 0
   15       14        fail, 2 overflows    9
   16       15        fail, 2 overflows    8
   17       16        fail, 3 overflows    17
   =======  ========  ===================  =========================================

Each such pair pushes an update into both queues while one update leaves in a cycle, so the
8-entry queues hold a run of 13 pairs and not the 16 of the bound in section 7.1. This is an open
item between the specification and the RTL (section 2.2).

6.2 Port comparison of the survivors
------------------------------------

Each survivor of the release 1.3 draw is compared with the RTL at the ports by ``make
mutant-proofs``. The mutant is a patch in ``tests/mutants/``, written from the change that the
sign-off report gives and applied to a copy of the RTL, and the copy is synthesized with the
block's own settings. The formal equivalence check then compares that netlist with the unchanged
RTL in functional mode, with ``scan_en`` and ``test_mode`` held at 0, from the reset of both
domains. It compares every output and the pins of every SRAM, so a change that reaches an SRAM pin
counts as a difference even where no port shows it. Later resets are free inputs of the check,
and may be shorter than the specification's minimum. Exit 0 is a proof, exit 1 a difference with
its trace, and exit 2 no answer within the wall budget of 1,800 s. Where the check gives no proof,
the reason that the mutant stays is given as reasoning, not as a proof. The unchanged RTL, run as
the control of the same job, proves equal in 15 s.

The check was seen to fail on mutants that the testbench catches (``make mutant-proofs-fault``).
Mutant 96, which holds ``m_axis_tvalid`` high, is found different at that port in 176 s (exit 1).
Mutant 1, which the ``shapes`` run catches through four thinning stages, gets no answer in
1,351 s (exit 2), so exit 2 leaves a mutant open either way. The outcome for each survivor is
given below, with the cover counts of section 6.1 (space / conductor) where there are any. Each
run is kept in ``build/mutants/NUMBER``.

.. list-table:: Port comparison of the survivors
   :header-rows: 1
   :widths: 5 22 14 49 10

   * - No.
     - Change
     - Cover count
     - Outcome
     - Run folder
   * - 0
     - Clock pin of the source-label clock gate of space merge-table entry 36 inverted
     - none
     - No answer (exit 2, 1,311 s). The check takes the inverted clock and finds runs in which the
       entry's source field differs, but none that reaches a port. By reasoning, the field loads on
       the falling edge of the cycle in which the entry is written, with the value that it would
       take at the next rising edge. The entry is still free in that cycle, and every read of a
       source field is qualified by its used bit (the lookup match) or by its expired age (the
       release), so no register samples the early value. Not proved.
     - ``build/mutants/0``
   * - 2
     - Request 123 of the conductor free-label search stuck at 1 where it chooses the group of
       eight
     - ``busy_most`` 126 / 126, ``take_123_busy`` 12 / 14
     - Proved equal at the ports and SRAM pins (exit 0, 16 s). The found flag is the OR of the
       requests, and a free label in a lower group wins the choice.
     - ``build/mutants/2``
   * - 5
     - Write bit of the broadcast BIST command stuck at 1 at all 13 SRAMs
     - none
     - Different at an SRAM pin only (exit 1, 160 s). The trace sets ``A_BIST_WEN`` of the
       classifier's SRAM after reset while its BIST enable is low, when the macro ignores its BIST
       pins. The check compares SRAMs at their pins, so it cannot decide the ports. By reasoning,
       while BIST runs, each read of a March element also writes the word with the value that the
       element writes next, and the simulation model returns the old word to a read and a write of
       one address in the same cycle, so BIST passes. No later result reads the words left, since
       the specification has BIST overwrite the SRAM contents. This holds only for the model's
       same-address behaviour, and the mutant enables both BIST ports at once, which the SRAM
       wrapper's own assertion forbids. Not proved.
     - ``build/mutants/5``
   * - 14
     - Mask bit of the classifier's left output pixel (``out_pixels.left.mask``) never reset
     - none
     - No answer (exit 2, 1,335 s). By reasoning, the bit is loaded at every ``pix_clk`` edge, and
       the graph builder reads it only in the mask of a run, which is qualified by ``s5_valid``.
       The valid flags are reset, so a pixel that reaches the run was loaded at an edge out of
       reset, where both designs load the same value. This holds for a reset of any length. Not
       proved.
     - ``build/mutants/14``
   * - 24
     - Status receiver captures on the acknowledge instead of before it
     - none
     - Different at a port (exit 1, 248 s), so it is not port-equivalent. The copy of each status
       snapshot is taken one ``hclk`` later, and again while the request stays high. In the trace,
       a read of ``BIST_STATUS`` in the cycle after a snapshot arrives returns 0x08 (refused)
       from the RTL and 0x10 (not run), the snapshot before, from the mutant. The trace uses
       resets of one cycle, but the one-cycle delay does not rest on them. The delay stays inside
       the snapshot age and the first snapshot time that the specification allows
       (*Aralia-SRC skeleton rule checker interface*, section 8.4), so a test of the
       specification cannot catch it. A test needs
       the exact status latency of the RTL, which the specification does not give.
     - ``build/mutants/24``
   * - 101
     - Release load no longer enables ``release_valid`` of the conductor merge table
     - ``release_on_close`` 0 / 0, ``line_all_ops_most`` 301 / 301
     - No answer (exit 2, 1,299 s). The mutant changes the ports in principle: a release is lost,
       and the label leaks, when the first release after a line end meets a closed label's release
       in the same cycle. Closes reach the update stage no earlier than the fifth cycle after the
       line end, so the close must be left over from the line before, which needs more than about
       512 record operations in one line. The most inside the density bound is 301 in the bench
       and 321 in the case search. Not proved.
     - ``build/mutants/101``

The patches follow the mutated netlist of the sign-off check, which names each mutant's cell and
its loads. Mutant 2's stuck input reaches only the choice of the group, because the sign-off netlist
builds the found flag from the requests directly, and mutant 5's write bit reaches the BIST
registers of all 13 SRAMs, which are its only loads.

7 Review cases
==============

The cases of the specification review in the *Aralia-SRC design review* are covered as listed
below.

.. table:: Review cases

   ====  ======================  ================================================================
   Case  Run                     Stimulus and check
   ====  ======================  ================================================================
   R1    ``test=rules``          A 3-pixel trace between two 30-pixel pads, and a 3-pixel gap
                                 opening into bare board. Both give a width or space violation.
   R2    ``test=rules``          A 300-pixel trace with a 3-pixel spur. The spur gives a spur
                                 violation.
   R3    ``test=swaths``         Three swaths back to back with different limits. Each swath's
                                 records follow its own limits.
   R4    ``test=swaths``,        Gaps of 8 cycles (reset run) and of 64 cycles start no flush. A
         ``test=resets,...``     gap of 100 cycles starts one, and a first beat during a flush
                                 line waits for the line to end. The ``test=workload`` run keeps
                                 ``line_cycles`` within 520.
   R5    ``test=resets,...``     A swath offered in the first cycle that ``s_axis_tready`` can
                                 rise after ``pix_rst_n`` uses the written limits.
   R6    ``test=resets,...``     ``hresetn`` asserted in every cycle of a commit. The limits in
                                 use are the new set or the previous one, never a mix.
   R7    ``test=rules``,         45-degree traces of even run between pads (rules swath 3), and
         ``test=shapes``         a staircase two pixels thick worked out by the bench.
   R8    ``test=rules``,         45-degree fragments of runs 4 to 7 with free ends (rules swath
         ``test=shapes``         3), and a 45-degree stroke five pixels thick with free ends.
   R9    ``test=rules``,         Strokes across the first and last line and the line ends, and
         ``test=shapes``         strokes along the border that thin away and leave no branch.
   R10   ``test=rules``,         A stub leaving a masked pad and a broken trace joined to a pad
         ``test=shapes``         (rules swath 3). A spur masked beside its junction is checked,
                                 and a stem masked at its free end has endpoints 0.
   R11   ``test=workload``       The workload at 113 parts of a class inside each swath, with no
                                 label overflow.
   R12   ``test=workload``,      The workload's swath boundary at 112 and 113 parts of a class,
         ``test=backpressure``   with no label overflow.
   ====  ======================  ================================================================

8 Not covered by simulation
===========================

Zero-delay simulation cannot show a metastable capture at a crossing. The crossing structure,
including the send registers of R6, is covered by the sign-off crossing check. The SRAMs are
simulated with the kit's behavioural models, so the SRAM read and hold timing is covered only by
static timing. The equivalence proof of each netlist runs with several clocks, which leaves
glitches and crossings to the crossing check.

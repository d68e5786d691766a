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

   ==================  ===============================================================================
   Case                Content
   ==================  ===============================================================================
   ``smoke``           One swath of 20 lines with a few traces, a spur, a break and a narrow gap.
   ``workload``        Two swaths of 20 lines of parallel strokes of both classes at a mean pitch of
                       9 pixels, with a few violations, streamed back to back. The first swath's
                       last four lines hold only every second stroke, and so do the second swath's
                       first ten lines, where the other strokes narrow to 3 pixels. The two lines at
                       the boundary together therefore hold as many parts as one line inside a
                       swath, and the case stays within the density bound across the boundary at
                       228 open parts in all.
   ``rules``           Every rule of each class, strokes of widths K and K+1 of both classes,
                       mixed-class pairs, regions too wide to reduce beside a narrow gap, a 3-pixel
                       trace between two 30-pixel pads, a 3-pixel gap opening into bare board, and a
                       300-pixel trace with a 3-pixel spur. Its fourth swath (swath 3) holds the
                       shapes of review rows R7 to R10: 45-degree traces of runs 3 to 6 between pads
                       in both directions, 45-degree fragments of runs 4 to 7 with free ends,
                       strokes crossing the first and last line and the line ends, a stub leaving a
                       masked pad and a broken trace whose one piece is joined to a pad. Its second
                       swath also holds six groups of stripes one pixel wide, in which runs of 13,
                       14, 15, 13, 16 and 17 pairs in a row hold a conductor and a space skeleton
                       pixel (section 2.2).
   ``swaths``          Three swaths of 16 lines back to back with the same pattern and different
                       limits, so that their records differ only through the limits.
   ``overflow``        Two swaths of 16 lines. In the first, 126 conductor strokes one pixel wide take
                       every conductor label on the first line. A conductor stroke at an odd column
                       then starts on line 4 and meets a label shortage, and the pixel east of its
                       first pixel belongs to a space slot. Every eighth gap is too wide to reduce, so
                       the space class stays at 111 parts, and its branches are checked whole. The
                       second swath is at a mean pitch of 8 pixels, one step beyond the density bound,
                       with 256 open branches.
   ``queue_overflow``  One swath of 16 lines with groups of stripes one pixel wide, as in the rules
                       case, holding runs of 18, 17, 24, 18 and 30 two-part pairs, every branch
                       reported. The runs other than 17 exceed the update queues (section 2.2). In the
                       second run of 18 the westmost free stroke starts on line 8, so the run grows
                       from 17 to 18 pairs there, below strokes that already hold labels.
   ``fifo``            One swath of 16 lines in which more than 16 violations close in one line.
   ``graph``           Six swaths back to back, with every closed branch reported. The first three
                       fill the merge tables (section 2.1). The other three hold nested caps and cups
                       whose parts merge after other merges in the same line, hooks that merge in the
                       last pair, and thick strokes at both line ends.
   ``bound``           One swath of 16 lines of strokes and gaps 4 pixels wide, 126 open parts of each
                       class from the first line, every branch reported.
   ``free_ends``       Five swaths of 24 lines, one for each held width of 2 to 6 pixels, with the
                       minimum width of both classes at that width. Each holds free 45-degree
                       fragments of 16 lines of the runs that read that width when held at both ends
                       (runs 3 to 11), in both directions, as conductor on bare board and as slots
                       cut into a conductor plane. Each also holds, in both classes, traces of that
                       width that narrow toward their free end for 8 lines, vertical and at 45
                       degrees both ways, and the same traces without the neck. Its expected
                       records are those that review row R8 asks for, and it runs outside the
                       sign-off bench (section 3).
   ==================  ===============================================================================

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

The generators also write the parts term of each class, the largest label need on a line where a
part of that class starts, into ``meta.hex`` words 10 (space) and 11 (conductor), and the case
check holds both to the model. Before the ``test=workload`` and ``test=graph`` runs stream a case
inside the bound, the bench checks that neither exceeds the specification's 126 labels, and it
fails a case that gives no term in either class. This check replaced a limit of 240 open parts of
both classes together (review row H6), which let through a case one label beyond the parts term
of one class. Streamed as an inside graph case, ``dense_runs_parts_beyond`` (127 conductor labels,
238 open parts) now fails before its first beat with ``170.2 ns  ERROR  graph: parts term 127 of
the conductor class is beyond the bound of 126 labels`` (8 errors), where the former bench let it
through and failed only on its lost record (7 errors, the first ``127701.1 ns  ERROR  graph: record
missing 0158404000003ea0``). The ``graph`` case with words 10 and 11 set to zero fails with
``170.2 ns  ERROR  graph: meta.hex gives no parts term`` (1 error), and passes as written. These
runs are the ``test=graph`` run of a cases folder holding the bad input, on the RTL and bench of
commit 3beda8e and, for the former bench, of commit 91ee731, built as ``make
check-free-ends`` builds its bench. The graph case (126 / 124) and ``search_boundary_16`` (0 / 126)
lie inside by class, so the beyond flag that they carry is no longer what lets them through.
With this bench the sign-off checks of the bench, coverage and mutants pass on the RTL
(``signoff run signoff/aralia_src.toml --only bench,coverage,mutants -j 4 --out
build/signoff/bench`` at commit 3beda8e): 17 of 17 bench runs, 99.07% of lines and 98.23% of
branches covered, and 26 of 30 mutants caught in all and 19 of 20 in control.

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

The graph builder keeps one update queue of 10 entries for each class, and one issue slot a
cycle serves both, the fuller queue first and the conductor queue on a tie. In a run of pairs
that each hold labelled pixels of two parts, every pair ends the run of each class that the pair
before started. From the second pair on, each cycle therefore pushes one update into each queue
while the slot takes one, and after n pairs the queues hold n updates, n/2 in each class
rounded up for space and down for conductor. Each class also reserves one entry for the run it
has open, and a pair that starts a run needs one free entry. The space class is therefore short
of room at pair n once the n-1 pairs before it have left 9 updates in its queue, that is at
n = 18. A queue of D entries holds a run of 2D-3 pairs: 13 at D = 8, the depth of release 1.2,
and 17 at D = 10, one beyond the 16 of the density bound. At the 18th pair the space group is
short, and the conductor group of the pair after it is short as well.

A group short of queue room takes the marker instead of a label, and so does every later pixel
that touches a marker and no label. The labelled parts next to the marker get the overflow bit.
A branch that holds a marker pixel therefore carries the overflow bit in all its labelled parts
and leaves no record, and every other branch is recorded exactly. The model finds these branches
(``queue_shortages()`` in the model) by labelling the swaths pair by pair with the queues and the
issue slot, taking labels and merge-table entries as always free, which ``resources()`` must
confirm for the swath, and with the idle cycles of the flush lines that end each case in the
bench (section 2.4). In the classes that a case checks branch by branch (``meta.hex`` word 8),
the generator sets bit 55, which is 0 at the port, in the expected records of such branches. The
``test=overflow`` run then requires every unmarked record of those classes and no other, and a
non-zero ``LABEL_OVERFLOW``.

The rules case holds runs of 13 to 17 pairs, which must pass with no label overflow, and the
``queue_overflow`` case runs of 18 to 30 pairs beside a run of 17, which the ``test=overflow``
run checks branch by branch. The runs of 13 to 16 pairs of the case search (section 6.1) stand
in ``make check-pair-runs``. It classifies each case of ``tests/cases/pair_run_N`` (written by
``model/pair_run_cases.py``) with the bound checker, which finds all four inside the bound
(section 2.4), streams each as the ``graph`` run of its own cases folder, on the RTL and bench
of the checkout, and fails unless every class agrees with the committed list and every run
passes exactly. ``make check-pair-runs-faults`` shows it failing on a case whose expected record
is changed. The bound checker also finds the ``rules`` case and each of its six runs, drawn
alone, inside the bound, the runs of 16 and 17 pairs at margin 0, and the ``queue_overflow``
case beyond it.

The model and the RTL give the same shortages and the same lost records at both depths, as
listed below. The RTL of release 1.2 is the RTL of release 1.3 with ``QUEUE_DEPTH`` set back to
8 in ``rtl/graph_builder.sv``, run from a scratch copy. The model figures are shortage events and
concerned branches, and the RTL figures are the ``LABEL_OVERFLOW`` count and the missing records.

.. table:: Runs of two-part pairs at 8 and 10 queue entries

   ===================  ==============  =========  =====================  =========  ======================
   Case                 Pair runs       Model, 8   RTL of release 1.2     Model, 10  RTL of release 1.3
   ===================  ==============  =========  =====================  =========  ======================
   ``rules`` swath 1    13, 14, 15,     12 / 12    12 / 12, run fails     0 / 0      pass
                        13, 16, 17                 with 15 errors
   ``queue_overflow``   18, 17, 24,     45 / 45    45 / 45, run fails     26 / 26    26 / 26, pass with 199
                        18, 30                     with 73 errors                    records exact
   ``pair_run_13``      13              0 / 0      pass                   0 / 0      pass
   ``pair_run_14``      14              2 / 2      2 / 2, 6 errors        0 / 0      pass
   ``pair_run_15``      15              2 / 2      2 / 2, 8 errors        0 / 0      pass
   ``pair_run_16``      16              3 / 3      3 / 3, 9 errors        0 / 0      pass
   ===================  ==============  =========  =====================  =========  ======================

On the RTL of release 1.2 the ``test=rules`` run fails with 15 errors (12 records missing, the
``RECORDS`` and ``BRANCHES`` counts and 12 label overflow events). Its first failing line is::

    598270.0 ns  ERROR  rules: record missing 0148404004003e11 (swath 1 line 15 column 529     space width 1 length 16 ends 2 mask 0 edge 1 rules 001)

The record is the space stripe at the east end of the run of 14 pairs. The ``test=overflow`` run
fails with 73 errors, the first of them::

    325601.1 ns  ERROR  queue overflow, swath 0     space: record missing 0148404000003c45 (swath 0 line 15 column 69     space width 1 length 16 ends 2 mask 0 edge 1 rules 001)

``make check-pair-runs`` on that RTL (``PAIR_RUN_RTL`` set to the scratch copy) gives::

    pair_runs: pair_run_13 pass
    pair_runs: pair_run_14 FAIL, graph: record missing 010040300000307f (swath 0 line 12 column 127     space width 1 length 12 ends 0 mask 0 edge 0 rules 001)
    pair_runs: pair_run_15 FAIL, graph: record missing 010040200000287f (swath 0 line 10 column 127     space width 1 length 8 ends 0 mask 0 edge 0 rules 001)
    pair_runs: pair_run_16 FAIL, graph: record missing 010040200000287f (swath 0 line 10 column 127     space width 1 length 8 ends 0 mask 0 edge 0 rules 001)

2.3 Dense runs
--------------

The density bound of the specification limits the length of one run of two-part pairs, not the
number of such pairs in a line. Each two-part pair adds about one entry to the two queues
together, and a pair outside a run drains at most one, so runs of 16 pairs with short gaps
between them fill the queues within one line while every figure of the bound is met. The queues
also fill without long runs. A merge adds a fold entry, which takes two issue cycles, so a
conductor one pixel wide that zigzags at 45 degrees queues a row end and a fold at every valley.
Strokes one pixel wide at a pitch of 3 hold no run longer than one pair, yet 38 of them fill the
queues. The entries left by a run at the east end of a line are still queued when a run at the
west end of the next line starts. A line of 65 merges needs 65 entries of a merge table that
holds 64, with 66 parts open.

``model/dense_run_cases.py`` writes the cases below, each of one swath of 16 lines with every
branch reported. It classifies each case with the bound checker and writes it for its class
(see below), checks it against the bound as the case generator does and against the pair run
that the artwork is drawn for, and prints the model's figures at K = 10. The two cases of runs of
16 pairs hold strokes one pixel wide on lines 2 to 11 under a bar on line 2, whose pixels are
junctions, so that every stroke and every space between two strokes is a part of its own. From
column 100, seven runs of 16 pairs alternate between (conductor, space) and (space, conductor)
pairs, and each gap of g pairs is a conductor or a space 2g pixels wide, which holds no pair of
two parts. The zigzags and sawtooths have their peaks on line 6, 2h pixels apart for a height of
h lines.

The model's need is the fewest entries that a class queue needs for no shortage, the reserved
entry among them, and, where it exceeds 64, the merge-table entries of the fullest line. The
figures below are those of ``python3 model/dense_run_cases.py --dry-run`` at commit 0c3f8f3.

.. table:: Dense queue and merge-table cases, model at K = 10

   ==============================  ================================  =========  ========  ===========  ===============
   Case                            Stream                            Parts S/C  Pair run  Model need   Queue shortages
   ==============================  ================================  =========  ========  ===========  ===============
   ``dense_runs_1``                seven runs of 16 pairs, gaps of   115/116    16        58 entries   665
                                   1 pair, columns 100 to 336
   ``dense_runs_1_2_4_8``          the same with gaps of 1, 2, 4,    114/117    16        51 entries   568
                                   8, 1 and 2 pairs, columns 100
                                   to 360
   ``dense_runs_zigzag_8``         zigzag of height 1, 8 peaks,      0/8        0         11 entries   1
                                   columns 101 to 115
   ``dense_runs_sawtooth_16``      sawtooth of height 2, 16 peaks,   0/16       0         12 entries   1
                                   columns 101 to 161
   ``dense_runs_zigzag_strokes``   zigzag of height 1, 4 peaks at    15/18      13        11 entries   2
                                   columns 101 to 107, then 14
                                   strokes at pitch 2 from column
                                   110, lines 2 to 11
   ``dense_runs_line_ends``        14 strokes at pitch 2 at columns  26/28      13        11 entries   6
                                   989 to 1015 on lines 2 to 9, and
                                   14 at columns 8 to 34 on lines 6
                                   to 13
   ``dense_runs_line_ends_4``      the same 4 pixels from the line   26/28      13        13 entries   15
                                   ends, columns 993 to 1019 and 4
                                   to 30
   ``dense_runs_pitch_3_38``       38 strokes at pitch 3, columns    37/38      1         11 entries   10
                                   101 to 212, lines 2 to 11
   ``dense_runs_pitch_3_60``       60 such strokes, columns 101 to   59/60      1         16 entries   120
                                   278
   ``dense_runs_zigzag_66``        zigzag of height 1, 66 peaks,     0/66       0         88 entries,  39
                                   columns 101 to 231                                     65 merge
                                                                                          entries
   ``dense_runs_sawtooth_66``      sawtooth of height 3, 66 peaks,   0/66       0         3 entries,   0
                                   columns 101 to 491, lines 6 to 9                       65 merge
                                                                                          entries
   ==============================  ================================  =========  ========  ===========  ===============

Queue shortages are the pairs and classes that ``resources()`` finds short of room with 10
entries. It lets no group take the marker, so a group below a shortage counts again, and the
figure is larger than the overflow events of the RTL.

2.4 Dense runs against the density bound
----------------------------------------

The bound checker (``check_bound()`` in ``model/density_bound.py``) evaluates the three terms of
the density bound of the specification on a stream: the labels in use where a part starts, the
update-queue room of every group with the entries bounded from the record work, and the
merge-table entries over three lines. It gives each term a margin, negative beyond the bound,
and the binding term, the one of least margin. A case is inside the bound when every margin is
zero or more.

``model/bound_classes.py`` runs the checker on every case of the committed list
``tests/cases/bound_classes.txt``, which it writes with ``--write``: the dense cases, the cases
at margin 0 and one step beyond each term (written by ``model/bound_term_cases.py``), the
``pair_run_13`` to ``pair_run_16`` cases, the ``queue_overflow`` and ``rules`` cases, and each of
the six runs of the rules case's second swath drawn alone. It prints one line for each, with the
class, the binding term and its margin, and fails where the class differs from the list or where
a case inside the bound expects label overflow. ``model/dense_run_cases.py`` writes a dense case
from the same checker, so that a case beyond the bound expects label overflow (``meta.hex``
words 5 and 6).

``make check-dense-runs`` classifies the whole list first, then streams each case of
``tests/cases/dense_runs_*`` as the ``graph`` run of its own cases folder with its class as
``+bound_class=inside`` or ``+bound_class=beyond``, and fails unless every case passes the check
of its class and the list agrees. ``make check-pair-runs`` does the same for its four cases. The
checks are listed below.

.. table:: Checks by class

   ===================  =========================================================================
   Class and rule       Check of the ``graph`` run
   ===================  =========================================================================
   inside               Every record and ``RECORDS`` and ``BRANCHES`` exact, ``LABEL_OVERFLOW``
                        zero.
   beyond, by branch    ``LABEL_OVERFLOW`` non-zero. In each class named in ``meta.hex`` word 8,
                        the records that the generator marks with bit 55 (branches that meet a
                        queue shortage in ``queue_shortages()``) are absent and every other
                        record of the class arrives exactly. No record arrives that the case
                        does not expect. ``RECORDS`` equals the records received.
   beyond, subset       ``LABEL_OVERFLOW`` non-zero. Every record that arrives is one that the
                        case expects, and an expected record may be absent. ``RECORDS`` equals
                        the records received.
   ===================  =========================================================================

A branch that meets a shortage carries the overflow bit, is not checked and so leaves no record,
and bit 55 of a record is 0 at the port, so absent is the only form a flagged branch takes there.
In both beyond rules the ``bound`` case then follows after a flush with no pixel reset, and must
arrive exactly with ``LABEL_OVERFLOW`` unchanged, which shows that the flush has freed every
label and table entry.

A dense case gets the rule by branch when the model finds only queue shortages in it. Where
``resources()`` finds a merge-table or label shortage, ``queue_shortages()``, which takes labels
and table entries as always free, does not hold, and the case gets the subset rule in both
classes, because the one issue slot serves both queues and a shortage in one class changes the
queue traffic of the other. This applies to ``dense_runs_zigzag_66`` and
``dense_runs_sawtooth_66``, whose conductor merge-table need is 65. The term cases beyond the
bound are written expecting every record, with no branch marked, and so get the subset rule.

The results on the RTL come from ``make check-dense-runs`` at commit 597a2d1 (RTL unchanged since
commit 1916749), run folder ``build/dense_runs``, and are listed below. The release run
route-k10-h (commit ffea5d6) gave the same class, margin, overflow count and result for every
case. Records
are those received against those expected, and the overflow events the ``LABEL_OVERFLOW`` count.

.. table:: Dense cases by class, bound checker and RTL

   ==============================  ======  =======  ======  ==========  ================  =========  ======
   Case                            Class   Term     Margin  Rule        Records           Overflow   Result
   ==============================  ======  =======  ======  ==========  ================  =========  ======
   ``dense_runs_1``                beyond  work     -48     by branch   142 of 237        95         pass
   ``dense_runs_1_2_4_8``          beyond  work     -41     by branch   154 of 237        83         pass
   ``dense_runs_zigzag_8``         beyond  work     -1      by branch   0 of 1            1          pass
   ``dense_runs_sawtooth_16``      beyond  work     -2      by branch   0 of 1            1          pass
   ``dense_runs_zigzag_strokes``   beyond  work     -1      by branch   29 of 31          2          pass
   ``dense_runs_line_ends``        inside  work     0       exact       55 of 55          0          pass
   ``dense_runs_line_ends_4``      beyond  work     -2      by branch   50 of 55          5          pass
   ``dense_runs_pitch_3_38``       beyond  work     -1      by branch   74 of 75          1          pass
   ``dense_runs_pitch_3_60``       beyond  work     -6      by branch   107 of 119        12         pass
   ``dense_runs_zigzag_66``        beyond  work     -78     subset      0 of 1            39         pass
   ``dense_runs_sawtooth_66``      beyond  merges   -1      subset      0 of 1            1          pass
   ``dense_runs_parts_at``         inside  parts    0       exact       254 of 254        0          pass
   ``dense_runs_parts_beyond``     beyond  parts    -1      subset      237 of 238        1          pass
   ``dense_runs_work_at``          inside  work     0       exact       58 of 58          0          pass
   ``dense_runs_work_beyond``      beyond  work     -1      subset      58 of 60          2          pass
   ``dense_runs_merges_at``        inside  merges   0       exact       2 of 2            0          pass
   ``dense_runs_merges_beyond``    beyond  merges   -1      subset      1 of 2            1          pass
   ==============================  ======  =======  ======  ==========  ================  =========  ======

Every case passes the check of its class. ``dense_runs_line_ends`` is inside the bound at work
margin 0 only through the idle cycles of the stream's end, which the bound counts (interface
specification, section 7.1). Streamed as two swaths back to back, outside the repository, it is
one entry beyond, and its first swath loses exactly the two branches that the model without a
flush names (space at column 33 of line 14, conductor at column 34 of line 13), with two overflow
events. Before the bound counted those idle cycles, at commit 88289f6, the checker put the case
one entry beyond while the RTL held it whole, and the run failed on ``LABEL_OVERFLOW`` being zero.

The reason is the flush. The label stage takes a line only once the K+1 lines after it have
entered the stages, so the last K+1 lines of a case streamed alone reach it as flush lines push
them: line 5 of a swath of 16 lines at K = 10 waits 64 idle cycles for the first flush line, and
each later line waits one idle cycle, because a flush line starts in the cycle after the one
before ends. A temporary probe bound into the graph builder, which the repository does not keep,
showed these gaps in the run of ``dense_runs_line_ends_4``. The issue slot drains the queues in
those cycles. The bound checker counts them for the last swath of a case, 64 ahead of its line
L - K - 1 and one ahead of each later line, and counts none elsewhere. ``queue_shortages()`` takes the flush into account when given
``flush_idle`` (``FLUSH_IDLE``, 64 cycles), as the generators do for every case checked branch
by branch, and ``tests/model/test_queue_flush.py`` holds its results for the two line-end cases
and for ``queue_overflow``. Without the flush, ``dense_runs_line_ends_4`` marked five branches
one pair west of those that the RTL loses, and failed with 12 errors at commit 3eb8f52. With it,
the model names exactly the branches that the RTL loses in every case checked branch by branch,
and its marks change in no case but the two at the line ends.

The classes of the other cases in the list, from the same run, are given below. Each agrees with
the list, and the runs that check them are ``make check-pair-runs`` and the ``test=overflow`` and
``test=rules`` runs (section 3).

.. table:: Classes of the pair runs, the queue_overflow and rules cases, and the rules runs

   ===================================  ======  =====  ======  ===================================
   Case or run                          Class   Term   Margin  Check and result
   ===================================  ======  =====  ======  ===================================
   ``pair_run_13``                      inside  work   2       exact, pass
   ``pair_run_14``                      inside  work   1       exact, pass
   ``pair_run_15``                      inside  work   1       exact, pass
   ``pair_run_16``                      inside  work   0       exact, pass
   ``queue_overflow``                   beyond  work   -7      by branch, pass (``test=overflow``)
   ``rules``                            inside  work   0       exact, pass (``test=rules``)
   rules run of 13 pairs at column 400  inside  work   2       within the ``rules`` case
   rules run of 14 pairs at column 500  inside  work   1       within the ``rules`` case
   rules run of 15 pairs at column 590  inside  work   1       within the ``rules`` case
   rules run of 13 pairs at column 700  inside  work   2       within the ``rules`` case
   rules run of 16 pairs at column 800  inside  work   0       within the ``rules`` case
   rules run of 17 pairs at column 910  inside  work   0       within the ``rules`` case
   ===================================  ======  =====  ======  ===================================

``make check-dense-runs-faults`` shows the check failing on three bad inputs, each a copy under
the case's own name in ``build/dense_runs/fault``: the first case inside the bound in the list
(``dense_runs_merges_at``) with the last hex digit of its first expected record changed, which
fails with a record missing and one not expected; the first dense case beyond the bound
(``dense_runs_1``) with its committed class set to inside, which the classification refuses;
and the first dense case beyond the bound checked branch by branch (``dense_runs_1``) with the
first expected record of a branch that meets no shortage removed, which fails as that record
arrives and is not expected. ``make check-pair-runs-faults`` shows the same for a changed record
of ``pair_run_13``. The check also fails when it finds no case, since an empty loop would pass,
and when the bound checker cannot be loaded.

2.5 Cases built in the bench
----------------------------

The cases below are drawn or driven by the bench itself and run inside the runs named, after
that run's own case. The records of the drawn swaths are worked out by the bench's rules of the
stages and the classifier, as in the ``test=shapes`` run. Each case is named after the bench task
that runs it.

.. table:: Cases built in the bench

   ======================================  ===============  ===============================================
   Case                                    Run              Stimulus and check
   ======================================  ===============  ===============================================
   ``swaths_ended_by_mark``                ``test=shapes``  After a pixel reset, spur and break lengths of
                                                            30 in both classes. A swath of 18 lines holds
                                                            45 vertical conductor pieces one pixel wide, 2
                                                            to 8 lines long, that end on its last line, and
                                                            15 that end one line above it or higher. A bare
                                                            swath of 15 lines follows, each ended by the
                                                            next swath's first-beat mark, then a bare swath
                                                            of 16 lines with both marks. The pieces on the
                                                            last line read edge 1 and leave no record, every
                                                            other record and ``RECORDS`` and ``BRANCHES``
                                                            are exact (15 and 86 at K = 10).
                                                            ``STATUS`` reads 0x4 in the swath of 15 lines,
                                                            0xC once a first-beat mark has ended it, and 0x8
                                                            at the end.
   ``pixel_reset_in_line``                 ``test=swaths``  Minimum conductor width 2. Three swaths of 16
                                                            lines back to back, a bare one and two with 24
                                                            conductor specks. ``pix_rst_n`` at the minimum
                                                            length, 3,000 to 7,000 cycles after the first
                                                            beat at a random point of the ``pix_clk``
                                                            cycle. The source is not reset: its offered beat
                                                            stays offered, and it sends the rest of the cut
                                                            swath and then the other two. Both later swaths
                                                            give their 48 records, ``RECORDS`` and
                                                            ``BRANCHES`` exactly, and ``STATUS`` reads 0x8
                                                            after them. ``STATUS`` is read in every ``hclk``
                                                            cycle from 250 cycles before the reset to 250
                                                            after the block is ready, and never shows bit 1
                                                            with bit 2 or 3.
   ``swath_after_stray_beat``              ``test=ahb``     A beat outside any swath, then one line whose
                                                            beat 0 carries the first-beat mark. ``STATUS``
                                                            reads 0xC and ``SWATH`` 0x0001_0000.
   ``first_snapshot_after_fabric_reset``   ``test=ahb``     A bare swath of 24 lines from a pixel reset.
                                                            From 1,000 cycles after its first beat,
                                                            ``hresetn`` alone for 600 to 1,500 ``pix_clk``
                                                            cycles at random phases, as often as the swath
                                                            allows (eight times with seed 1). ``SWATH`` is
                                                            read back to back from the first ``hclk`` cycle
                                                            after each release. Reads return 0 until the
                                                            first snapshot, which is loaded within 16
                                                            ``hclk`` cycles, and then only a line count that
                                                            was current within 140 ns of the read's sample
                                                            edge, never 0 again.
   ``bist_request_in_pixel_reset``         ``test=bist``    A write of 1 to ``BIST_CONTROL`` 0 to 3 ``hclk``
                                                            cycles after ``pix_rst_n`` falls, and twice in
                                                            the first ``hclk`` cycle after it rises, with
                                                            the release early in an ``hclk`` cycle.
                                                            ``BIST_STATUS`` must read 0x18 (refused) or show
                                                            a run (busy) within 20,000 ``pix_clk`` cycles.
                                                            Each round's pixel reset cuts the run of the
                                                            round before, and the last run must end with
                                                            0x06.
   ``bist_request_cut_by_fabric_reset``    ``test=bist``    A write of 1 to ``BIST_CONTROL``, then
                                                            ``hresetn`` alone 1 ns after the first
                                                            ``pix_clk`` edge that follows the ``hclk`` edge
                                                            ending the write's data phase, in three rounds
                                                            at random phases. The request cannot have passed
                                                            the pixel side's two-stage synchronizer, so no
                                                            BIST starts and ``BIST_STATUS`` is unchanged
                                                            2 us after the release.
   ``bist_request_cut_in_capture``         ``test=shift``   In capture mode, with ``test_clk`` copying
                                                            ``hclk``, a write of 1 to ``BIST_CONTROL``;
                                                            ``test_clk`` is held low from the edge that
                                                            raises the request through ``hresetn`` at the
                                                            minimum length. ``BIST_STATUS`` 300 cycles
                                                            after the restart must equal its value before
                                                            the write. It targets a request register
                                                            without its reset (section 6), and is not a
                                                            case of the mends below.
   ======================================  ===============  ===============================================

Each case was run on the RTL of release 1.6 (commit 4565af5) and on the RTL of commit fd318ee,
with the bench of commit 4e88666, built in Verilator with seed 1. Every case fails on release
1.6 and passes on fd318ee, as listed below. The four-state simulator gives the same outcome for
each run, and the runs of ``swaths``, ``bist`` and ``shapes`` with seeds 2 to 5 and of ``ahb``
with seeds 2 to 13 pass on fd318ee and fail on release 1.6. The other eight runs pass on both.

.. table:: Bench cases on the RTL of release 1.6 and of fd318ee

   ======================================  ===============================================  =========================
   Case                                    Release 1.6                                      fd318ee
   ======================================  ===============================================  =========================
   ``swaths_ended_by_mark``                55 records not expected, all on line 17 with     pass
                                           edge 0 (45 conductor breaks such as
                                           ``0418400800004407`` and 10 space spurs),
                                           ``STATUS`` 0x4 after the swath of 15 lines
   ``pixel_reset_in_line``                 ``STATUS`` 0x6 once after the reset, 48          pass, no read mixed in
                                           records missing, ``RECORDS`` 0                   440
   ``swath_after_stray_beat``              ``STATUS`` 0x8, ``SWATH`` 0                      pass
   ``first_snapshot_after_fabric_reset``   a read sampled at the 7th ``hclk`` edge after    pass
                                           the release returns the line count from before
                                           the reset, 8,408 ns after the count moved on
   status age case, bit 1 with bit 3       127 reads of 0xA in the 128 rounds               pass, none
   ``bist_request_in_pixel_reset``         ``BIST_STATUS`` 0x10 for 20,000 cycles in every  pass
                                           round
   ``bist_request_cut_by_fabric_reset``    a BIST starts (``BIST_STATUS`` 0x11)             pass
   ======================================  ===============================================  =========================

Over the seeds 1 to 13 of the ``test=ahb`` run on fd318ee, 109 rounds of
``first_snapshot_after_fabric_reset``, the first read that returns a snapshot is sampled at the
8th or 9th ``hclk`` edge after ``hresetn`` rises, so the copy is loaded at the 6th or 7th edge.
The read before it returns 0. A read sampled at edge N returns the copy as it stood after edge
N-2, because ``hrdata`` is registered at the end of the address phase.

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

Release 1.3 adds the ``queue_overflow`` case to the ``test=overflow`` run, which raises its
simulated time from 327 us to 455 us and its instruction count, counted by callgrind, from 9.92
to 13.84 billion (40% more). The longer runs of pairs in the rules case add no simulated time
and 0.2% of instructions (18.21 to 18.25 billion). The twelve runs together went from 3,775 us
to 3,903 us. The sign-off bench check (``--only lock,design,bench -j 3``) passed every run with
an ``rtl_simulation_s`` figure of 44.1 s, in output folder ``build/so_bench``, and gave the same
44.1 s for the bench of the RTL change before these cases (``build/so_bench_base``), both on a
loaded machine. The runs miss the 40 s aim by 4 s there, and the added case costs about 1.3 s
of the 3.3 s that the overflow run took in that check. In the release run route-k10-g the figure
was 39.7 s, within the aim.

The ``test=ahb`` run ends with the status age case of section 8.4 of the specification, because
the sign-off command takes at most twelve runs, and ``+test=status`` runs the case alone. The case
adds 53.6 us of simulated time to the ahb run (12.8 us to 66.4 us, from the ``$finish`` lines of
the Verilator build at commits 1916749 and 1940384), which takes the twelve runs from 3,903 us to
3,957 us. Run alone on a machine at a load average of 11, it took 0.8 to 1.1 s, so the twelve runs
can exceed the 40 s aim by up to 1 s where they stood at 39.7 s. The sign-off bench check
(``--only lock,design,bench -j 4``) then passed every run with an ``rtl_simulation_s`` figure of
46.1 s, in output folder ``build/so_bench_status`` at commit 745e149 and a load average of 8 to 11,
against the 44.1 s of ``build/so_bench`` on a loaded machine.

The cases of section 2.5 run inside four runs, since the bench already has the twelve runs that the
sign-off command allows. The simulated time of each run is given below, from the ``$finish`` lines
of the sign-off bench check at commit 4e88666 (``--only bench -j 6``, output folder
``build/so_bench``), which passed every run with an ``rtl_simulation_s`` figure of 32.7 s at a load
average of 8. The bench of fd318ee gave 30.9 s in the same check (``build/so_bench_base``) at a
load average of 3 to 4.

.. table:: Simulated time of the runs, commit 4e88666

   ================  ==============  ================  ==============
   Run               Time (us)       Run               Time (us)
   ================  ==============  ================  ==============
   ``smoke``         147             ``bist``          288
   ``workload``      233             ``shift``         41
   ``rules``         599             ``swaths``        541
   ``backpressure``  280             ``shapes``        574
   ``overflow``      455             ``graph``         770
   ``ahb``           176             ``resets``        558
   ================  ==============  ================  ==============

The twelve runs take 4,662 us together. The case ``bist_request_cut_in_capture``, added at commit 1e11e5b, takes the
``shift`` run from 41 us to 45 us.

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
     - ``s_axis_tvalid`` held high across the swath boundary. The parts term of each class is
       within 126 labels (section 2.1). Records equal the expected set with no label overflow.
       Prints ``FIGURE line_cycles N``, which must be at most 520. Its activity gives the
       functional power.
     - 3.2, 5.2, 7.1
   * - ``test=rules``
     - ``rules``
     - Width, space, spur and break of both classes. Strokes of widths K and K+1 against a
       minimum width of K+1 (see below). Mixed-class pairs, wide regions, narrow traces and
       gaps meeting wide areas, and a short spur on a long trace. Swath 3 holds the shapes of
       review rows R7 to R10. Runs of 13 to 17 pairs of two classes, with no label
       overflow (section 2.2). On the RTL of release 1.2, with 8-entry update queues, the run
       fails with 15 errors, the first
       ``598270.0 ns  ERROR  rules: record missing 0148404004003e11 (swath 1 line 15 column 529
       space width 1 length 16 ends 2 mask 0 edge 1 rules 001)``.
     - 4.2 to 4.4, 6, 7.1
   * - ``test=backpressure``
     - ``workload``
     - ``m_axis_tready`` driven at random. Every expected record arrives exactly once.
     - 6.2, 7.2
   * - ``test=overflow``
     - ``overflow``, ``queue_overflow``, ``fifo``
     - Beyond the density bound ``LABEL_OVERFLOW`` counts and every received record is in the
       expected set. The space records of the first swath, beside the shortage marker, equal
       the expected set exactly. After a pixel reset, the runs of the ``queue_overflow`` case
       beyond the update queues count in ``LABEL_OVERFLOW`` (26), the 26 branches that meet a
       shortage leave no record, and the other 199 records of both classes arrive exactly
       (section 2.2). The bound checker finds the ``queue_overflow`` case beyond the bound, work
       margin -7 (section 2.4). With ``m_axis_tready`` held low the FIFO keeps 16 records, the
       rest are counted in ``DROPPED``, and the 16 drain unchanged.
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
       gap. Then the case ``swaths_ended_by_mark`` (section 2.5).
     - 3.1, 4.1 to 4.4, 6
   * - ``test=graph``
     - ``graph``, ``bound``
     - The parts term of each class is within 126 labels (section 2.1), unless the run is
       given ``+bound_class=beyond``. Records and ``RECORDS`` and ``BRANCHES`` equal the
       expected values exactly, with no label overflow, for parts that merge in one line and are
       looked up after later merges, and for merge tables filled to 60 entries and more, and for
       the searched corner shapes of section 6.1. The bound case follows after a flush with no
       pixel reset, and its records and the counters since the reset are checked the same way.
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
       From release 1.2 (a patch then, part of the testbench from release 1.3), a held read
       or write from the first or second cycle after an ``hresetn`` release, met by ``hresetn``
       again in either of the next two cycles, after the rising or at the falling edge. ``hreadyout`` stays high and
       ``hresp`` OKAY from the assertion on at every ``hclk`` edge of that reset, and the first
       transfers after its release are served. After the status age case, the cases
       ``swath_after_stray_beat`` and ``first_snapshot_after_fabric_reset`` (section 2.5).
     - 3.1, 8, 10, 12
   * - ``test=ahb``, status age case (``+test=status`` alone)
     - none
     - ``STATUS`` read in every ``hclk`` cycle through 128 rounds. Each round is a pixel reset
       alone at the minimum length, started at a phase stepped by 3.7 ns through the ``hclk``
       period, then one beat outside any swath after 0 to 12 cycles, which sets ``FRAME_ERROR``
       at a known ``pix_clk`` edge. A read that still returns the bit clear after that edge
       must be at most 14 ``hclk`` cycles (140 ns) after it, and the bit must show within
       180 ns (see below). No read shows bit 1 with bit 3, the frame error of the round before.
     - 3.1, 8.4
   * - ``test=bist``
     - ``smoke``
     - BIST on every SRAM ends with ``done``, ``pass`` and an empty failing map. After each BIST
       that completes, the run prints ``BIST_STATUS`` and one line per SRAM n = 0 to K+2 from
       bit 16+n, ``bist: SRAM n NAME pass`` or ``FAIL``, where NAME is the SRAM's instance
       (``g_stage[n].u_thin.u_ram``, ``u_classifier.u_ram``, ``u_graph.u_label_ram``,
       ``u_graph.u_record_ram``). A request during traffic is refused and traffic is
       unaffected. A request during BIST is ignored.
       ``pix_rst_n`` during BIST reads back as not run, and traffic after BIST is correct.
       Then the cases ``bist_request_in_pixel_reset`` and ``bist_request_cut_by_fabric_reset``
       (section 2.5).
     - 9, 10, 12
   * - ``test=shift``
     - none
     - ``test_mode`` and ``scan_en`` high with ``test_clk`` at 10 ns, random fill on all eight
       ``scan_in`` ports for a few thousand cycles. Outputs stay known. Its activity gives the
       shift power.
       Before the shift, the case ``bist_request_cut_in_capture`` (section 2.5).
     - 11
   * - ``test=swaths``
     - ``swaths``
     - Different limits in each of three swaths back to back. Gaps of 64 and of 100 cycles
       between swaths, and a first beat during a flush line. A ``COMMIT`` while a commit is busy
       sends the staging values of the later write. Then the case ``pixel_reset_in_line``
       (section 2.5).
     - 3.1, 3.2, 5.2, 5.3, 8.4, 10, 12

The ``scan_out`` ports are tied low in the RTL until the flow inserts scan, so the
``test=shift`` run checks no chain content. Chains are checked on the netlist by the shift
simulation of section 5.

The status age case measures each read against the ``pix_clk`` edge at which the frame error is
set. The snapshot that a read returns was taken at that edge or before it, so the measured age is
never more than the true one, and equals it when the edge is also a snapshot edge. The bound is
14 ``hclk`` cycles, the specification's for the bench's periods of 8.51 ns and 10 ns. The oldest
read on the RTL is 139.795 ns, 0.205 ns inside the bound, among 1,206 judged reads, and in 10 of
the 128 rounds a read is older than 130 ns (``+test=status`` at commit 1940384, alike in Verilator
and the four-state simulator). Inside the ``test=ahb`` run, which starts the case at another
phase, the oldest read is 139.505 ns. Every round takes a fixed time, so a
design under test that answers later still meets the same phases. With the bound set one ``hclk``
cycle lower, 130 ns, the case fails on the RTL with 10 reads between 130.415 ns and 139.795 ns,
which are the reads that make mutant 24 fail (section 6.2).

The second swath of the ``rules`` case holds a conductor stroke and a space gap of K pixels
and of K+1 pixels, between regions too wide to reduce, with a minimum width of K+1 for both
classes. At K = 10 the strokes of 10 pixels give width violations of width 10, with their last
pixel at column 44 (conductor) and 155 (space). The strokes of 11 pixels reduce to branches of
width 11, which break no rule and give no record. The run shows that they reduce, because it
checks ``BRANCHES`` exactly and a stroke left too wide would leave no branch.

The ``free_ends`` case records what review row R8 requires of free ends. Its expected records are
not simply the model's. The generator takes them from a reference that no free-end rule enters,
the same shapes held at both ends, between masked pads for a conductor and opening into bare board
for a slot. Each free end must read the width of its shape held that way. The limits of each swath
are that width, and spur and break rules are off. The 36 fragments and the 30 traces without a
neck therefore give no record, and each of the 30 necks gives one width record at the width of a
trace of the neck's run held at both ends. The length, ends and place of each record are those of
the model's branch. The neck length of 8 lines is ``NECK_LINES`` in the generator, the shortest
neck at a free end that section 4.2 of the *Aralia-SRC interface specification* measures. The
model with the end marks of that section gives exactly these records, and the case check fails
the case if it ever differs.

``make check-free-ends`` runs the case outside the sign-off bench, as ``check-pair-runs`` runs its
cases, and ``check-scripts`` runs it with the other own checks. The bound checker puts it inside
the density bound at work margin 8. The case then runs as the ``test=rules`` run of its own cases
folder, after a pixel reset, and every record and the ``RECORDS`` and ``BRANCHES`` counters must
be exact. ``make check-free-ends-faults`` shows it failing on a missing case, and with exactly one
mismatch when the first expected record is removed.

On the RTL of release 1.5 the check failed (``make check-free-ends`` at commit 91ee731):
``free_ends: FAIL, 41 errors, rules: 62 records received, 30 expected, 40 mismatches``, the first
``580841.5 ns  ERROR  rules: record not expected 0108804404004d61 (swath 1 line 19 column 353
space width 2 length 17 ends 2 mask 0 edge 0 rules 001)``, a slot of run 4 read at width 2 where
the same slot held at both ends reads 3. Fragments of even runs and of runs 9 and 11, and the
45-degree traces of runs 9 and 11 without a neck, read a pixel low in both classes, and the four
45-degree necks of run 9 read one low. On the RTL with the end marks it passes (commit b1ffaeb):
``free_ends: pass, rules: 30 records received, 30 expected, 0 mismatches``.

The end marks change, against release 1.5, only the width field of records of branches with a
free end, and the width flag of two records. The generated cases were written again, and the
changed records are listed below with their cause.

.. table:: Case records changed by the end marks

   =======================  =======  ===================================================================
   Case                     Records  Change and cause
   =======================  =======  ===================================================================
   ``graph``                234      Width 7 to 8 (165 breaks of 5 and 6 pixels), 3 to 5 or 7 (65
                                     spurs of 7 to 9 pixels), 3 to 5 and 1 to 2 (4 breaks), in both
                                     classes: the marked tips of the spiral and comb arms leave the
                                     width to the rest of the branch. Every record keeps its width
                                     flag at the case's limit.
   ``rules``                9        The two 45-degree fragments of run 4 read 3, the width of the
                                     same trace between pads, and lose their width flag. Those of run
                                     6 read 4 (break only). Five short spurs and breaks read 4, 10 or
                                     15 in place of 3 or 5.
   ``swaths``               8        Spurs and breaks of 1 to 4 pixels, 6 wide, read 15, the width of a
                                     branch marked everywhere with layers of 4 or more (section 6.1).
   ``smoke``                1        A spur of 5 pixels reads 4 in place of 3.
   ``search_merge_run_17``  1        A break of 10 pixels reads 2 in place of 1.
   =======================  =======  ===================================================================

The ``test=shapes`` run builds its image in the bench and works out its expected records and
``BRANCHES`` count itself, independently of the model and its cases. It applies the K thinning
stages of the specification to both classes of each swath, with the swath border set in the
thinning rule and the wide test and not set in the junction and endpoint tests, the staircase
term, tip trimming, the layer rule and the end marks of the last four stages, then the
classifier's wide, junction and endpoint tests with endpoint weight 0 for masked pixels and its
width codes, and joins labelled pixels of one class into branches, each reading the width of its
smallest code.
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
   Reset skew at a commit               full sign-off    The pixel side's shadow takes limits that
   (``make check-reset-skew``)                           were not written, when ``hresetn`` reaches
                                                         the request 0.3 ns late (see below).
   Utilization against the outline      full sign-off    The final core is not 3:2, or its
                                                         utilization is off 56% by more than 2
                                                         points.
   ===================================  ===============  =========================================

``make check-reset-skew`` runs ``scripts/reset_skew_tb.sv`` in the four-state simulator at zero
delay, on the RTL and on the synthesized netlist (``build/flow/synth/aralia_src.v``). A copy of
the netlist, written by ``scripts/skew_netlist.py``, has the reset pins of ``commit_pending_q``,
``u_config_sender.req`` and both stages of the fabric-side ``u_pix_reset_sync`` behind a copy of
their reset net delayed by 0.3 ns. ``COND_WIDTH`` 5 is committed, 9 is written and committed, and
``hresetn`` alone falls 0.1 ns before the ``hclk`` edge that launches the commit (round 0) or
0.1 ns after it (round 1). ``pix_clk`` is aligned so that one of its edges falls 0.05 ns after
the launch edge, inside the request pulse, and the check fails unless the request is high there.
The shadow's ``cond_width`` must then be 5 or 9. On the RTL, round 0 forces the request high for
0.2 ns from the launch edge and the send registers to zero, as the late reset leaves them. The
check fails when a named register matches no flop of the netlist. On fd318ee both rounds keep 5,
on the RTL and the netlist. ``make check-reset-skew-faults`` patches a copy of the RTL with
``tests/scripts/no_handshake_guard.patch``, so that the configuration receiver is reset by
``pix_rst_n`` alone, synthesizes it with the same command and requires round 0 to fail with a
shadow of 0 on the RTL and the netlist. It does, and round 1 takes 9. The RTL of release 1.6 and
its netlist give the same (``make check-reset-skew`` with ``RESET_SKEW_NETLIST`` and ``RTL_FILES``
given). The check covers the configuration request with this one skew. The BIST and status
requests, other skews and the delays of a routed netlist are not simulated this way.

The sign-off command runs the bench on the RTL and on the synthesized and final netlists, from
random starts, and measures coverage and mutants on it. Memory BIST on the final netlist is the
``test=bist`` run of that netlist simulation, whose log holds the per-SRAM lines.

5.1 Planted faults
------------------

The sign-off command's fault check (``signoff run signoff/aralia_src.toml --only faults``)
applies each patch below to a copy of the project and requires the run named to fail.

.. table:: Planted faults of the sign-off configuration

   ==================================  ===============================================  ===================
   Patch (``tests/faults/``)           Change                                           Run that must fail
   ==================================  ===============================================  ===================
   ``no_reset_gate.patch``             ``hreadyout`` follows the wait states of an      ``test=ahb``
                                       early transfer inside a quick second
                                       ``hresetn``
   ``status_copy_late.patch``          The status receiver captures on the              ``test=ahb``
                                       acknowledge, one ``hclk`` late
   ``beat_count_outside_swath.patch``  The beat count advances on beats outside a       ``test=swaths``
                                       swath
   ==================================  ===============================================  ===================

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
   24    Status receiver: capture on the      survives  survives  ``test=ahb``, status age case: a
         acknowledge instead of before it                         read of an old copy 149.795 ns
                                                                  after the change, bound 140 ns
                                                                  (section 6.2), on a patched
                                                                  copy, not in a sign-off round
   26    Merge table: entry 45 made at the    survives  caught    ``test=graph``: the space comb's
         line end never ages (space)                              merge in the last pair takes
                                                                  entry 45, and its label, never
                                                                  freed, shows as a shortage in the
                                                                  ``bound`` case (``merge_511``
                                                                  4 / 7)
   31    Thinning window, stage 9:            caught    caught    ``test=shapes``: a block beside a
         deletions of the south-east                              short stroke two pixels thick
         neighbour of an odd column masked
   95    Graph builder: merge reserved for    survives  caught    ``test=graph``: the queue corner
         two roots that touch (conductor)                         of round 6 at 10 queue entries
                                                                  (``touching_at_bound`` 0 / 1),
                                                                  before that the searched corner
                                                                  shapes of section 6.1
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

The update queues hold 10 entries from commit e455dcc on. The mutant check on that RTL (output
folder ``build/so_mut0``) drew the same 30 and 20 mutants and left mutant 95 surviving, because
the corner swaths of the ``graph`` case no longer fill the conductor queue to the room that their
groups need. Round 6 added a queue corner to the ``graph`` case at commit a862dfe (section 6.1),
and the check was run again with ``signoff run signoff/aralia_src.toml --only
lock,design,bench,mutants -j 3`` (output folder ``build/so_mut95``). Every run passed with no
mutant on, and the ``test=graph`` run caught mutant 95. The draw and every other verdict are
unchanged. The figures before and after are given below.

.. table:: Mutant check with 10-entry update queues

   ===============  ===============  ========================
   Draw             ``so_mut0``      ``so_mut95``
   ===============  ===============  ========================
   All modules      25 of 30         25 of 30
   Control logic    18 of 20         19 of 20
   Mutant 95        survives         caught, ``test=graph``
   ===============  ===============  ========================

With mutant 95 the group at the queue corner counts a fold entry for its two touching roots, finds
the conductor queue one entry short, and becomes a marker. The run then reports::

    641841.2 ns  ERROR  graph: record missing 0518404018002d48 (swath 6 line 11 column 328 conductor width 1 length 16 ends 2 mask 0 edge 0 rules 101)
    642201.7 ns  ERROR  graph: RECORDS written 1590, expected 1591
    642221.7 ns  ERROR  graph: 1 label overflow events counted

The control survivor left is mutant 101, whose condition no case inside the bound reaches (section
6.1). The release run route-k10-g (``make signoff`` at commit 28700a8) drew the same mutants and
caught 25 of 30 and 19 of 20, with the five survivors above over all modules and mutant 101 in
control logic. With the status age case of the ``ahb`` run (section 3), the sign-off's check at
commit d99af6f (CI, ``--only lock,design,bench,coverage,mutants``) drew the same mutants and caught
26 of 30 and 19 of 20, mutant 24 among them, which meets both bars. The survivors left over all
modules are mutants 0, 2, 5 and 14. The release run route-k10-h gave the figures of the README.
With the end marks (RTL and bench of commit 4d67308) the check ``signoff run
signoff/aralia_src.toml --only bench,coverage,mutants -j 4`` drew the same mutants and caught 26 of
30 and 19 of 20, with the same survivors 0, 2, 5, 14 and 101, and the release run route-k10-o
gave the same. Coverage is 99.09% of lines (1,083 of 1,093) and 98.25% of branches (394 of 401),
against 99.07% (1,070 of 1,080) and 98.23% (389 of 396) in release 1.5. The ten lines and seven
branches left uncovered are those of release 1.5, in the update queue, the BIST sequencer and
checker, the register file and the graph builder, and every line and branch of the end marks is
covered.

The RTL of commit fd318ee changes the draw at one place: mutant 20 is now the request register of
the BIST sender without its reset. ``signoff run signoff/aralia_src.toml -j 6 --only
bench,coverage,mutants`` on the bench before the case ``bist_request_cut_in_capture`` (section 2.5)
passed the bench and coverage and caught 25 of 30 mutants over all modules, below the bar of 26,
and 19 of 20 in control logic, with mutant 20 among the survivors. In functional mode ``hresetn``
clears the fabric side's copy of the pixel reset at once, so the sender's cancel input drops the
request at the next ``hclk`` edge, while the BIST receiver is held in reset until two ``pix_clk``
cycles after the fabric side leaves reset; the request that the missing reset leaves high is never
seen. In capture mode both synchronizers are bypassed and ``test_clk`` clocks both sides, so a
request raised just before ``hresetn`` with ``test_clk`` held low through the reset survives it
and is taken at the first edge after the restart. The case ``bist_request_cut_in_capture`` does
this, and the mutant reads ``BIST_STATUS`` 0x18 (refused) where the RTL keeps 0x10.

With that case, ``signoff run signoff/aralia_src.toml -j 7 --only bench,coverage,mutants`` at commit
1e11e5b (output folder ``build/so_mut``) passed every check: bench 17 of 17 with an
``rtl_simulation_s`` figure of 32.1 s, coverage 99.10% of lines (1,097 of 1,107) and 98.28% of
branches (400 of 407), mutants 26 of 30 over all modules (mutants 4, 23 and 30 proved equivalent)
and 19 of 20 in control logic. The survivors are mutants 0, 2, 5 and 14 over all modules and 101
in control logic. The ten lines and seven branches left uncovered are in the update queue, the
BIST sequencer and checker, the register file's counters and the graph builder. The release run
route-k10-q drew the same mutants and gave the same figures and survivors.

6.1 Cover counts and case search
--------------------------------

A cover harness (``scripts/graph_cover.sv``) is bound into the graph builder, where it reads the
label stage, update queues, merge tables and label pools, and into the violation FIFO. It is
built with the testbench and the RTL outside the sign-off bench, which must not reach inside the
design. ``make cover`` builds it and runs the ``graph``, ``overflow``, ``workload``, ``rules``,
``swaths`` and ``shapes`` runs, and each run prints one line ``cover NAME CLASS COUNT`` for each
count and class (0 space, 1 conductor) at its end. A count of both classes is printed alike for
each class. The target fails when a count line is missing or cannot be parsed, and checks nothing
else. ``make cover-faults`` shows it failing on a harness without the ``hit_39`` count.

The ECO's source copy, from which ``make cover`` and the own checks build by default, cannot be
made from commit e455dcc on, because the patches of ``eco/`` are already in ``rtl/``. The figures
of this section and of sections 2.2 and 2.3 were therefore made from the RTL and testbench of the
checkout, with ``make cover CHECK_SOURCES= CHECK_RTL_FILES='$(RTL_FILES)'
CHECK_BENCH=tb/aralia_src_tb.sv`` and the same settings for the other targets.

The counts and their totals over the six runs of the committed cases are given below (space /
conductor), from ``make cover`` at commit 792e180 on the RTL of commit e455dcc, whose update
queues hold 10 entries. A total of a count named ``_most`` is the largest of the six runs. The
mutated netlist places mutants 95, 101 and 102 in the conductor class, and mutant 102 changes
entry 36 alone.

.. table:: Cover counts of the committed cases

   ======================  ===========================================================  =======  ==========
   Count                   Condition                                                     Mutant   Total
   ======================  ===========================================================  =======  ==========
   ``touching_roots``      Group with two touching roots above (pixels 2p and 2p+1)     95       246 / 272
   ``touching_at_bound``   The same, with queue room exactly what the group needs       95       0 / 0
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
   ``queue_most``          Most update-queue entries, the reserved entry among them     none     8 / 8
   ``queue_short``         Group short of update-queue room                             none     0 / 0
   ``open_most``           Most labels open                                             none     126 / 126
   ``open_all_most``       Most labels open in both classes (record words in use)       none     252 / 252
   ``fifo_most``           Most violation FIFO entries, the output register among them  none     16 / 16
   ======================  ===========================================================  =======  ==========

The ``graph`` run reaches 126 busy and open labels of each class and 63 space table entries in
its ``bound`` case and its space release swath, which lie beyond the bound and which the model
shows free of shortage, and the ``overflow`` run lies beyond the bound, where the run accepts any
subset of the expected records. The ``overflow`` run also fills the FIFO in its ``fifo`` case,
with ``m_axis_tready`` held low. In every other run ``m_axis_tready`` is high and the FIFO holds
one record at most.

With 8 entries the corner swaths of the ``graph`` case reached ``touching_at_bound`` 2 / 1 (commit
772343b), which is how they caught mutant 95 in round 5 (section 6). With 10 entries they no longer
fill the queues, and the count fell to 0 / 0, in the committed cases and in the whole search below.

The first corner swath of the ``graph`` case (swath 6) therefore also holds a queue corner from
commit a862dfe on (``queue_corner`` in the generator). Sixteen conductor strokes one pixel wide
stand at a pitch of 2 pixels from column 296 on lines 2 to 11, and at column 328 a stroke from the
east on line 5 turns down to line 11. Every pair of the strokes holds a conductor and a space part,
so line 6 has a run of 16 pairs of two parts, the bound of the specification. The run leaves the
conductor queue one free entry at pair 164, where the corner's group starts its run with two
touching roots above (pixels 328 and 329 of line 5). Its room is then exactly what it needs. The
strokes stand 40 columns east of the nearest corner shape, so both queues are empty when the run
starts. Swath 6 alone lies inside the density bound, with 90 / 108 open parts, 198 in all, and a
pair run of 16.

The model's queue simulation lists every group with two touching roots whose room is exactly what
it needs (``at_bound`` of ``resources``), and the generator fails the ``graph`` case when it holds
no such group of the conductor class. It finds the queue corner at line 6 of swath 6, pair 164.
With 9 entries the same strokes are short of room, and with 11 they leave room to spare
(``tests/model/test_resources.py``). A model test without the queue corner shows the generator's
check failing.

``make cover`` at commit a862dfe gives ``touching_at_bound`` 0 / 1 and ``queue_most`` 9 / 9 in the
``graph`` run, with no shortage, and ``touching_roots`` rises to 246 / 273. Every other count of
the table above is unchanged. The ``graph`` case keeps its 8 swaths and 68,608 beats, so the run's
simulated time stays at 769,981.7 ns. Run in alternation on one pinned core with the case before,
it took 6.98, 9.99 and 8.17 s against 6.97, 10.07 and 10.40 s, which is within the variation of
this machine. The mutant check with this case caught mutant 95 (section 6).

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

The candidates were kept from the search with 8-entry queues (folder ``build/search/t5``). The
three passing corners candidates that reached the count of mutant 95 there (seeds 11, 17 and 24)
each caught it. The two swaths of seed 11, cut to 16 lines, close the ``graph`` case since round 5
of section 6, and caught mutant 95 there. The spirals of seed 1 were not added, since the
``graph`` case's own spirals catch mutants 98 and 102. No candidate reached ``release_on_close``.
Closed labels reach the update stage no earlier than the fifth cycle after the line end, while the
first release after a line end loads in the first cycle, so mutant 101 needs closes left over from
the line before. The record stage takes one operation a cycle and serves closes last, so that
needs about 515 record operations in one line. The most in one line were 298 in the committed
cases and 321 in the passing candidates. Mutant 101 also leaks a label only, which shows only at
the label bound.

The search was run again on the RTL of commit e455dcc at commit 792e180, for seeds 1 to 24 of each
family and the ``pitch2`` family for 13 to 19 strokes (``model/search_cases.py --bench
build/cover/obj/cover --root build/search/t6_bound`` with every family named, and ``--family
pitch2 --seeds 13-19``). The ``graph`` run streams the ``bound`` case after each candidate. A
second pass with ``--follow blank`` (folder ``build/search/t6_blank``) streams a bare swath after
each candidate instead, so that the counts are the candidate's own, and gave the same outcome.
The outcome is given below, where a candidate fails when its run fails on the unchanged RTL. The
queue entries and shortages are the harness counts (``queue_most`` and ``queue_short``, space /
conductor) of the second pass. The model's peak is that of the queue with the depth unlimited,
without the reserved entry, and the depth needed is the fewest entries with which the model finds
no shortage, the reserved entry among them (``queue_use`` in the model).

.. table:: Search outcome with 10-entry queues

   ==============  ======  ======  ==========  =============  =========  ==========  ======
   Family          Passed  Failed  Beyond      Queue entries  Queue      Model peak  Depth
                                   the bound                  shortages              needed
   ==============  ======  ======  ==========  =============  =========  ==========  ======
   spirals         24      0       0           2 / 2          0 / 0      2 / 2       2
   corners         24      0       0           9 / 8          0 / 0      8 / 7       9
   closes          16      0       8           3 / 3          0 / 0      2 / 2       3
   mix             21      3       0           10 / 10        5 / 3      12 / 11     13
   combs           18      0       6           9 / 9          0 / 0      9 / 8       10
   pitch2, 13-19   5       0       2           9 / 9          0 / 0      9 / 9       10
   ==============  ======  ======  ==========  =============  =========  ==========  ======

With 8 entries (folder ``build/search/t5``) the same seeds had 5 passing corners candidates, 2 mix
and no combs, every failure from a shortage of queue room. With 10 entries three mix candidates
still fail (seeds 2, 5 and 14). They hold pair runs of 15 at most and 161, 152 and 138 open parts
in all, well inside the bound, and lose 1, 2 and 5 records with as many label overflow events
(folder ``build/search/t6_mix_kept``). Their combs follow merges, and a fold takes two issue slots,
so the queues drain more slowly there. The spirals reach the count of mutant 102 in 23
candidates, and no candidate reaches ``touching_at_bound`` or ``release_on_close``. The most
record operations in one line are 321 (spirals, seed 23).

The smallest stream of pairs of two parts is given by the family ``pitch2``, whose seed is a count
of 1-pixel conductor strokes at a pitch of 2 pixels on lines 2 to 11 of a swath of 16 lines. Each
pair between the first and the last stroke holds two parts, so every line has a run of one pair
fewer than the strokes. Its results with 8 entries (``build/search/t5``) and with 10 entries
(``build/search/t6_bound``) are given below.

.. table:: Runs of pairs of two parts in the pitch2 family

   =======  ========  ===================  ==========  =============  ==========
   Strokes  Pair run  8 entries            10 entries  Queue entries  Model peak
                                                       (10 entries)
   =======  ========  ===================  ==========  =============  ==========
   13       12        pass                 pass        7 / 7          7 / 7
   14       13        pass                 pass        8 / 8          7 / 7
   15       14        fail, 2 overflows    pass        8 / 8          8 / 8
   16       15        fail, 2 overflows    pass        9 / 9          8 / 8
   17       16        fail, 3 overflows    pass        9 / 9          9 / 9
   18       17        beyond the bound     beyond      none           none
   19       18        beyond the bound     beyond      none           none
   =======  ========  ===================  ==========  =============  ==========

The worst occupancy of each resource reached inside the density bound of release 1.3 (120 open
parts of each class and runs of at most 16 two-part pairs) is given below against its capacity,
over the committed cases, the pair-run and dense-run cases and both search passes.
Figures of the ``graph`` and ``overflow`` runs are used only where the swath that reaches them is
known to lie inside the bound.

.. table:: Worst occupancy inside the bound, RTL of commit e455dcc

   ====================  ================  ===============  ===============================================
   Resource              Capacity          Worst inside     Case
                                           the bound
   ====================  ================  ===============  ===============================================
   Free labels           126 a class       121 (space)      search, corners seed 6 (``busy_most``); the
                                                            ``workload`` run reaches 114 / 116
   Merge-table entries   64 a class        60 / 60          ``graph`` case, conductor and space combs
                                                            (model, section 2.1); the search reaches
                                                            42 / 42 (spirals)
   Update queue          10 a class, the   10 / 10, short   ``dense_runs_1`` (95 shortages, model needs
                         reserved entry    of room          58), ``dense_runs_1_2_4_8`` (83, needs 51),
                         among them                         search mix seeds 2, 5 and 14 (needs 11 to 13).
                                                            Without a shortage 9 / 9 (``pair_run_16``,
                                                            pitch2 with 17 strokes, combs)
   Record memory         256 words, 252    228              ``workload`` run (``open_all_most``); the
                         labels                             search reaches 220 (spirals). The dense runs
                                                            hold 231 parts by the model
   Violation FIFO        16 entries        1                every run with ``m_axis_tready`` high; 16 only
                                                            with ``m_axis_tready`` held low (``overflow``
                                                            run), where records are dropped and counted
   ====================  ================  ===============  ===============================================

Inside that bound every resource but the update queues kept a margin. Each pair of two parts
pushes an update into both queues while one update leaves in a cycle, so the 10-entry queues hold
one run of 17 pairs but not runs of 16 pairs close together (design review, rows G2 and G3).
Release 1.4 restates the bound in the work that the record path holds (design review, row H1),
and every case of the update queue row above lies beyond it. Inside the restated bound the search
below fills the update queues to 10 of 10 with no shortage (``search_boundary_2``), the conductor
merge table to 64 entries (``search_sawtooth_65``) and the conductor labels to 126 in use
(``search_boundary_16``), and every such stream run on the RTL passed.

The search was then aimed at the three terms of the density bound as the specification states it
(section 7.1): labels in use where parts start (parts), update-queue entries bounded from the record
work (work) and merge-table entries over three lines (merges). With ``--shape`` it draws streams of
the shapes below by parameter rather than by seed, and takes the margin of each term from the
model's checker (``check_bound()`` in ``model/density_bound.py``), a negative margin lying beyond.
Every stream is also screened with the model (``resources()`` and ``queue_shortages()``). The
streams run on the RTL are every stream inside the bound that lies within 4 labels, 1 queue entry
or 2 merge-table entries of a term, and for each shape and term the three inside streams of least
margin and the two beyond streams nearest the bound. Each is written as a cases folder of its own
and streamed by the ``graph`` run of the cover harness, which checks every record exactly and
fails on any label overflow, and streams the ``bound`` case after a flush. Where a flush line
comes before the second swath of a stream, the first swath is the ``graph`` case and the second
follows as the case after the flush, and the checker bounds each swath alone. A stream of more
than 240 open parts takes the beyond flag, which the ``graph`` run required before it checked the
parts term by class (section 2.1), and is run only where the model finds no shortage in it. The
search fails when a stream inside the bound meets a shortage in the model or fails its run. ``make search-bound`` builds the harness and runs it on
every shape.

The shapes are listed below. Strokes stand on lines 2 to 11 of a swath of 16 lines unless given.

.. table:: Shapes of the bound search

   ===========  ===========================================================================================
   Shape        Streams
   ===========  ===========================================================================================
   zigzag       zigzags of height 1 with 2 to 70 peaks at the west end, in the middle and at the east end
                of a line, and pairs of them stacked 3 or 4 lines apart
   sawtooth     sawtooths of height 2 to 5 with 2 to 70 peaks, alone or stacked
   merge_run    a zigzag of height 1 or 2 with 1 to 32 peaks, then after a gap of 1 to 16 pixels 8 to 18
                strokes at a pitch of 2, whose pairs run in the line of the merges
   line_ends    6 to 18 strokes at a pitch of 2 at the east end of lines 2 to 9, and as many, within 4,
                at the west end of lines 6 to 13, 0 to 12 pixels from the line ends
   fine         strokes one pixel wide at a pitch of 2, 3 and 4, as one field, or as 2 to 8 fields of 4
                to 18 strokes at a pitch of 2 apart by gaps of 2 to 48 pixels
   wide_fine    strokes two pixels wide at a pitch of 3 and 4, and diagonal strokes one pixel wide at a
                pitch of 2 to 4
   mixed        runs of 4 to 16 pairs of a conductor and a space pixel, the classes swapped from run to
                run, a space zigzag cut into copper, and a space zigzag beside a conductor zigzag
   boundary     two swaths of 16 lines, each stream with and without a flush line between them: strokes
                at a pitch of 8 to 24 through the last lines of the one and the first of the other, up to
                a whole line, strokes at a pitch of 2 at and away from the line end, zigzags of height 1
                to 3 whose valleys merge on the last line, runs at the east end of the last line and the
                west end of the first, and merges on the last line beside strokes that cross it
   turnover     40 to 120 strokes at a pitch of 8 on lines 1 to 7, and between them strokes on lines 8
                to 14 that start 0 to 3 lines later, as many as bring a class near 126 labels
   random       the five families above, seeds 1 to 40, two swaths of 20 lines each
   ===========  ===========================================================================================

The outcome of each shape is given below, from ``make search-bound`` at commit f39ffd4 (folder
``build/search_bound``), and for the turnover shape from ``python3 model/search_cases.py --bench
build/search_bound/obj/cover --root build/search/b5 --shape turnover`` at commit d7225d2. The margin
columns give the least margin of each term over the streams inside the bound, in labels, queue
entries and merge-table entries. Every run streams the ``bound`` case after the stream.

.. table:: Bound search, least margin from inside and graph runs

   =========  =======  ======  =====  ====  ======  ==================  ==================
   Shape      Streams  Inside  Parts  Work  Merges  Inside runs passed  Beyond runs passed
   =========  =======  ======  =====  ====  ======  ==================  ==================
   zigzag     241      20      117    0     58      4 of 4              0 of 3
   sawtooth   284      205     61     0     0       12 of 12            0 of 3
   merge_run  924      467     100    0     57      197 of 197          0 of 1
   line_ends  377      200     96     0     64      68 of 68            1 of 1
   fine       511      254     2      0     64      47 of 47            0 of 1
   wide_fine  323      223     0      0     64      15 of 15            0 of 1
   mixed      392      84      59     0     53      25 of 25            0 of 3
   boundary   538      381     0      0     52      43 of 43            0 of 2
   turnover   392      12      0      8     64      12 of 12            1 of 1
   random     200      153     0      0     22      98 of 98            1 of 2
   all        4182     1999                         521 of 521          3 of 18
   =========  =======  ======  =====  ====  ======  ==================  ==================

The stream that reached each least margin is given below. Each of them passed its graph run.

.. table:: Streams at the least margin from inside

   =========  ==================================  ==================================  ==================================
   Shape      Parts                               Work                                Merges
   =========  ==================================  ==================================  ==================================
   zigzag     peaks 4, stacked 3 apart            peaks 7, west end                   peaks 7, west end
   sawtooth   height 3, peaks 65                  height 2, peaks 12                  height 3, peaks 65
   merge_run  height 2, peaks 8, gap 16, 18       height 1, peaks 1, gap 1, 17        height 2, peaks 8, gap 1, 8
              strokes                             strokes                             strokes
   line_ends  margin 12, 14 east, 16 west         margin 0, 8 east, 12 west           margin 0, 6 east, 6 west
   fine       pitch 4, 124 strokes                pitch 2, 17 strokes                 pitch 2, 2 strokes
   wide_fine  diagonal, pitch 2, 126 strokes      width 2, pitch 3, 34 strokes        width 2, pitch 3, 4 strokes
   mixed      runs of 8, gap 8, 7 runs            runs of 4, gap 2, 5 runs            space zigzag, height 2, peaks 12
   boundary   pitch 16, 63 strokes, 4 lines       pitch 2, 18 strokes at the line     zigzags of height 1, peaks 7
              each side                           end
   turnover   110 ended, 8 started 2 lines        110 ended, 8 started at once        110 ended, 8 started at once
              later
   random     mix, seed 34                        combs, seed 7                       spirals, seed 3
   =========  ==================================  ==================================  ==================================

Every stream inside the bound that was run passed, with every record exact and no label overflow,
and the model found no shortage in any of the 1,999 inside streams, so the search has no finding.
Every term reached margin 0 from inside in some shape: the parts term with 126 labels in use (63
strokes at a pitch of 16 across a swath boundary, 126 diagonal strokes at a pitch of 2, and the
turnover streams, where freed labels count), the work term with update queues of 10 entries full
to the last entry (``queue_most`` 10 in the harness) and no shortage, and the merges term with 64
entries of the conductor merge table in use (``entries_most`` 64). The 1,478 inside streams further
from the bound were checked in the model only.

Of the 18 beyond streams run, 15 failed with their shortages counted and 3 passed, where the
checker is conservative: 10 strokes at the east end and 12 at the west end of the next line, 0
pixels from the line ends (work margin -1), the closes candidate of seed 1 (parts margin -2) and
110 ended beside 9 started strokes (parts margin -1). The mix candidates of seeds 2, 5 and 14,
which lost records inside the former bound, lie beyond the work term (margins -1, -1 and -3). A
zigzag of 66 peaks whose valleys merge on the last line of a swath, with a flush line after it, is
beyond the work and merges terms, and lost 35 of 67 records with 66 / 83 queue shortages counted by the
harness. Three beyond streams of 127 strokes were not run, since the ``graph`` run then took more
than 240 open parts only with the beyond flag, which needs a stream that the model finds free of
shortage. The streams with a flush line were checked with the flush complete before the second
swath, as the ``graph`` run streams them, and not with the second swath's first beat arriving
during a flush line. Every run used one seed (``+verilator+seed+1``) at K = 10.

The search above ran before the bound counted the idle cycles of a stream's end. Counting them
(commit 597a2d1) moves 30 more ``line_ends`` streams inside, 230 of 377, and changes no other
shape's count. ``make search-bound SEARCH_SHAPES=line_ends`` at commit 1c700c1, with the model
screen given the flush's idle cycles, ran 71 streams of that shape on the RTL. The 70 inside
streams passed, among them the stream of 10 strokes at the east end and 12 at the west end that
passed beyond the former checker and now lies inside at work margin 0. The one beyond stream (10
east, 14 west, work margin -1) counted two overflow events. The model found no shortage in any of
the 230 inside streams.

The eight streams below are kept as cases ``tests/cases/search_*``, written by ``python3
model/search_cases.py --write-kept tests/cases`` (``BOUND_KEPT`` in the search). The case
``search_boundary_16`` holds 126 open conductor parts, more than the 120 that the case generator
takes inside, so it carries the generator's beyond flag, with which the model must find no
shortage. ``make check-search-cases`` checks each with the bound checker and streams it as the
``graph`` run of its own cases folder, and fails unless every case lies inside and passes. At
commit f39ffd4 it gave 8 passes of 8, with the harness counts below (space / conductor), which
include the ``bound`` case streamed after each. ``make check-search-cases-faults`` shows it failing
on a case whose expected record is changed.

.. table:: Kept cases of the bound search

   =======================  ====================================  =============  ===========  =============  ======
   Case                     Stream                                Binding term   Parts        Queue entries  Run
                                                                  and margin     (S/C)        (most)
   =======================  ====================================  =============  ===========  =============  ======
   ``search_zigzag_7``      zigzag, peaks 7 at the west end       work 0         0 / 7        1 / 9          pass
   ``search_sawtooth_65``   sawtooth, height 4, peaks 65          merges 0       0 / 65       1 / 2          pass
   ``search_merge_run_17``  zigzag of 1 peak, gap 1, 17 strokes   work 0         16 / 17      9 / 9          pass
                            at a pitch of 2
   ``search_line_ends_10``  10 strokes at each line end, margin   work 0         18 / 18      9 / 9          pass
                            0
   ``search_fine_34``       34 strokes at a pitch of 3            work 0         33 / 34      10 / 9         pass
   ``search_mixed_4``       5 runs of 4 pairs, gaps of 2 pairs    work 0         22 / 23      9 / 9          pass
   ``search_boundary_16``   63 strokes at a pitch of 16, 4 lines  parts 0        0 / 126      1 / 1          pass
                            each side of a swath boundary
   ``search_boundary_2``    18 strokes at a pitch of 2 at the     work 0         34 / 36      10 / 10        pass
                            line end, across a swath boundary
   =======================  ====================================  =============  ===========  =============  ======

The ``sawtooth_65`` case holds 64 conductor merge-table entries at once (``entries_most`` 64) with no
shortage.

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
       resets of one cycle, but the one-cycle delay does not rest on them. The specification
       (*Aralia-SRC skeleton rule checker interface*, section 8.4) now gives the exact status
       age, at most 14 ``hclk`` cycles (140 ns) at the nominal clocks, and the mutant's last
       read of an old copy comes one cycle later, at up to 15 cycles. The status age case of
       the ``test=ahb`` run catches it on a copy of the RTL with the patch, applied as for the
       port comparison: ``+test=status`` fails with 10 reads older than 140 ns, the oldest
       149.795 ns, and ``test=ahb`` with 11, the oldest 149.505 ns (commit 1940384, Verilator;
       the four-state simulator gives the same 10 for ``+test=status``). Both pass on the
       unchanged RTL. No sign-off mutant round has run since the case was added.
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
         ``test=shapes``,        3), and a 45-degree stroke five pixels thick with free ends.
         ``check-free-ends``     The ``free_ends`` case, outside the sign-off bench: free
                                 45-degree conductors and slots of runs 3 to 11 in both
                                 directions against a minimum width at their held width, necks
                                 of 8 lines that must give a record, and the same traces without
                                 a neck that must not. It passes with 0 mismatches (section 3).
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
including the send registers of R6, is covered by the sign-off crossing check. A reset that
reaches one register of a crossing later than another is simulated only for the configuration
request, by ``make check-reset-skew`` (section 5).

After ``hresetn`` alone, with drops or label overflow events counted before it, no case checks
``IRQ_STATUS`` bits 0 and 1, which the specification (section 8.4) says the first snapshot
sets. In a trial outside the
bench's runs (the ``overflow`` and ``fifo`` cases, 24 drops and 118 overflow events, then
``hresetn`` alone for 80, 337 and 1,000 ns), the first snapshot after each release set both bits
on fd318ee and on release 1.6, with the counts unchanged. The SRAMs are
simulated with the kit's behavioural models, so the SRAM read and hold timing is covered only by
static timing. The equivalence proof of each netlist runs with several clocks, which leaves
glitches and crossings to the crossing check.

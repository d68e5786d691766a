..
   ----------------------------------------------------------------------------
   architecture.rst : design, clocking, floorplan and budgets
   ----------------------------------------------------------------------------

=======================
Aralia-SRC architecture
=======================

1 Design
========

Aralia-SRC is the skeleton-graph rule checker of a bare-board optical inspection processor. The
processor carries four of them, one for each line-scan camera. The block takes its camera's
binarized pixel stream, thins conductors and spaces to one-pixel skeletons that keep their local
half-width, builds the skeleton graph while the lines stream in, and checks every closed branch
against per-class width, space, spur and break limits. Each violation leaves as a 64-bit record.
The ports, formats, rules and registers are specified in the *Aralia-SRC skeleton rule checker
interface*, which this document follows wherever the two differ.

The block is implemented flat in IHP SG13G2 as one level, ``aralia_src``, with its sign-off
configuration in ``signoff/aralia_src.toml``. At about 38,000 logic cells and K+3 SRAMs a hierarchy
saves no run time, and the flat netlist keeps the SRAM read paths, the scan groups and the IR
budget in one timing and power view.

The block has K = 10 thinning stages, the planned value, and K+3 = 13 SRAMs. The plan first
allowed K to move within 8 to 12 to come nearest an estimate of 31,000 cells. Synthesis showed
that the graph builder, not K, sets the size (section 2.1): a stage adds about 800 cells and the
graph builder holds about 24,000, so no K in that range comes near the estimate. The planned size
is therefore corrected to the measured one, and K stays at 10. The outline of section 4 holds
K = 10 within the die area goal and leaves no room for K = 11 or 12. Every script finds stages and
SRAMs by query.

The RTL is frozen at commit ff10278, on the outline of section 4.1. Placed timing met the bar of
section 6 (func WNS -0.278 ns, run route-k10-c), and every bench run and the model's tests pass
at K = 10. A later change of the RTL needs a reason from a report, a review or a failing test,
named in its commit message.

2 Units and pipeline
====================

2.1 Units
---------

The pixel domain carries two pixels a cycle. Every unit after the input handles one pixel pair a
cycle, and a line is 512 pairs. The units are listed below in data-flow order, with their size at
K = 10. The estimates were made before the first synthesis, and the measured counts are the
logic cells (buffers and ties left out) of the synthesis that keeps each unit in place, run
route-k10-c.

.. table:: Units at K = 10

   ==========================  =======================  =========================  ======  ========
   Unit                        Module                   Memory                     Cells   Cells
                                                                                   (est.)  (run
                                                                                           k10-c)
   ==========================  =======================  =========================  ======  ========
   Pixel input                 ``pixel_input``          none                       300     434
   Thinning stage k = 1 to K   ``thin_stage``           2P 512x32 each             1,700   788 to
                                                                                   each    833 each
   Classifier                  ``skeleton_classifier``  2P 512x32                  1,500   735
   Graph builder               ``graph_builder``        2P 512x16 line labels,     6,500   24,092
                                                        2P 256x32 branch records,
                                                        128-entry merge table in
                                                        flops
   Rule evaluator              ``rule_evaluator``       16 x 64 FIFO in flops      3,000   2,135
   Register file and crossing  ``ahb_csr``              none                       1,800   1,360
   Memory BIST                 ``mbist_sequencer``,     none                       1,000   685
                               ``mbist_checker``
   Clock and test control      ``clock_control``        none                       100     25
   Top level                   ``aralia_src``           none                       0       66
   Total                                                                           31,200  37,760
   ==========================  =======================  =========================  ======  ========

The flat netlist of the same run holds 37,709 logic cells of 738,920 um². The graph builder is
64% of the logic, most of it in the merge table (two halves of 64 entries, one for each class) and
the per-label state of the two label pools, and it alone exceeds the estimate by 17,600 cells.

A stage adds about 800 cells. Clock gates, clock multiplexers, SRAMs and
synchronizers are instantiated only through their wrapper modules (``clock_gate``, ``clock_mux``,
``sram_2p``, ``sync_bit`` and ``reset_sync``).

2.2 Pixel and memory word formats
---------------------------------

Inside the pipeline a pixel travels as 8 bits, as given below.

.. table:: Pixel format

   ====  ===========================================
   Bits  Content
   ====  ===========================================
   0     class, 1 conductor and 0 space
   1     reference mask
   2     alive
   6:3   peel layer
   7     end mark, set in stages K-3 to K only
   ====  ===========================================

The memories hold the words listed below. Each SRAM is a two-port macro of the kit that writes on
port A and reads on port B.

.. table:: SRAM words

   ======================  ========  =========================================================
   Memory                  Word      Content
   ======================  ========  =========================================================
   Stage k, 512x32         pair p    pixels 2p and 2p+1 of the older of the two previous lines
                                     in bits 7:0 and 15:8, of the newer in bits 23:16 and 31:24
   Classifier, 512x32      pair p    as a stage
   Line labels, 512x16     pair p    8-bit labels of pixels 2p and 2p+1 of the previous line
   Branch records, 256x32  label     smallest width code 4, length 12, endpoints 2, class 1, mask 1,
                                     edge 1, overflow 1 and column 10 bits
   ======================  ========  =========================================================

2.3 Thinning stages
-------------------

A stage reads word p on port B when pair p of line y arrives. It forms the 3x3 windows of both
pixels of line y-1 from the read word, the incoming pair and two registered pairs to the left, and
writes lines y and y-1 back to word p on port A a few cycles later. The write to word p always
follows its read by a fixed distance, so one word is never read and written in the same cycle.
The read data goes straight into a register with no logic before it.

Stage k runs the first subiteration for odd k and the second for even k. Both classes are thinned
in the same pass, each against the alive pixels of its own class. A pixel deleted by stage k takes
layer k, and an alive pixel takes the largest layer of its deleted neighbours of the same class.
A skeleton pixel's width is its layer plus one, so ten stages reduce strokes up to 11 pixels wide.

The last four stages also carry the end marks of section 4.2 of the *Aralia-SRC interface
specification* in bit 7 of the pixel. Stage K-3 marks each free end, and stages K-2 to K spread
the marks one pixel a stage along the skeleton, from the marks of the 3x3 window that their line
store returns. Only the windows of stages K-2 to K and of the classifier hold the mark, so the
earlier stages write bit 7 as 0. Marks change no alive bit or layer. From release 1.6 this adds
about 50 cells to each of the last four stages (``make count``).

2.4 Classifier and graph builder
--------------------------------

A stage sees only the deletions of earlier stages, so the classifier applies the layer rule once
more for the deletions of stage K. It then tags as wide every alive pixel that one more stage
could delete or that lies in an alive 2x2 block of its class. This covers both the border and the
inside of a region too wide to reduce. Wide pixels get no label and are not checked themselves.
The remaining skeleton pixels are junctions or labelled pixels, and each labelled pixel carries
its endpoint weight and its width code, the layer or, for a marked pixel, a code above every
layer. Junction pixels carry no label either, so every arm that meets a junction or a wide region
is a branch of its own and is width-checked. The graph builder keeps the smallest code of each
branch, as it kept the smallest layer before release 1.6, and the rule evaluator turns the code
into the width of the record.

The graph builder labels each pixel of the pair in one cycle and chooses only among neighbours of
the same class, because a pair can hold a conductor and a space skeleton pixel side by side. The
one-cycle loop covers only the choice between the left neighbour's label, assigned in the previous
cycle, the labels above and a free label. The labels above are read from the label memory a line
earlier, resolved through the merge table one cycle ahead, and corrected by a bypass for merges
recorded since that lookup. Two free labels are kept ready.

Branch records are updated by read-modify-write, one record a cycle, behind two update queues of
10 entries, one for each class, which together take up to two updates a cycle. Records with a
write still pending are held in flops and forwarded, so a read never returns a stale record.

The update queues are sized in issue cycles of the record stage. The stage has one write port,
so it takes one operation a cycle for both classes together: a row end (pixels of one label in a
row, summed into one update that joins its class's queue in the cycle after the row ends) takes
one cycle, and a fold, which a merge adds, takes two. A line of 512 pairs leaves 8 idle cycles
before the next, and closed records are read only in cycles that the queues leave free. The
queues grow while more cycles of work arrive than pass, whatever the pattern, and a class's queue
also keeps one entry free for its open row.

The depth was first set by runs of consecutive pairs that each hold skeleton pixels of two parts,
the densest work that a line holds for long. Every such pair ends a row in each class, so two
entries join and one leaves in every cycle, and the record stage serves the fuller queue. Each
queue gains one entry every two pairs, and after a run of n pairs holds n/2 + 1 entries, rounded
down, beside its free entry. A queue of D entries thus holds a run of 2D - 3 pairs that meets
empty queues and holds no merge, so 10 entries hold 17 pairs. The model's simulation of the
queues gives the figures below for such runs.

.. table:: Update queue occupancy against run length, model of the label stage

   ==========  ==============================  ==========================
   Run length  Most entries in a class queue   Shortest queue that holds
   (pairs)     (free entry excluded)           the run
   ==========  ==============================  ==========================
   13          7                               8
   14          8                               9
   15          8                               9
   16          9                               10
   17          9                               10
   18          10                              11
   ==========  ==============================  ==========================

Eight entries, as in releases 1.0 to 1.2, hold 13 pairs. Ten entries add 152 registers. The flow's
synthesis of release 1.3 gives 41,225 cells with 9,721 registers, against 39,272 cells with 9,569
registers for release 1.2 (runs route-k10-g and eco-k10-a).

A run limit alone does not bound the queues, because the record memory drains one operation a
cycle whatever their depth. Entries left by earlier runs, merges, fine strokes and runs on both
sides of a line end all add to the same work. The queues, labels and merge tables are fixed by
the requirements, so the density bound of the interface specification (section 7.1) is stated in
the work that they hold. Its three terms are derived below for the label stage as the model runs
it, one pair a cycle, with lines and swaths back to back. Idle cycles (the 8 after each line, a
source that stalls, or a flush line between swaths) add no push and lengthen every window across
them, so the backlog and each form of the entry bound below can only fall, and a stream inside
the bound is held by the block.

The idle cycles of a stream's end are counted, because the block itself inserts them. The label
stage takes a line once the K + 1 lines after it have entered, so after the last swath the last
K + 1 lines wait for the flush lines (interface specification, section 5.2). The first waits for
the pause of more than 64 cycles that starts them, and each later one for the idle cycle between
two flush lines, since a flush line starts in the cycle after the one before ends. The bound
counts 64 idle cycles ahead of line L - K - 1 of the last swath, of L lines, and one ahead of
each later line. This holds while the source sends no beat until the flush lines are done, as at
the end of a stream. A swath followed by another is counted with no idle cycle. A line of 16
pairs at each line end, case ``dense_runs_line_ends``, is held at work margin 0 with the idle
cycles of the end, and is one entry beyond without them.

**Backlog.** Let p(t) be the record operations pushed in cycle t by both classes, one for each
row end and two for each fold. The record stage takes one operation in every cycle in which any
is queued, and decides it before that cycle's pushes, so the backlog at the start of cycle t is
exactly

.. code-block:: text

   W(t) = max(0, max over s < t of [p(s) + ... + p(t-1) - (t-1-s)])

A busy period is a stretch of cycles with W > 0. Both queues are empty at its start.

**Entries of one class.** The issue slot serves the class with more entries, ties to the
conductor class. For class c at cycle t, let tau be the last cycle of the busy period in which
the slot did not serve c, and L the cycles since in which it did (t - 1 - tau, one less when the
other class d started a fold at tau). Then either c held no entry at tau, or d held at least
E_c(tau) entries, one more when c is the conductor class.

- In the first case the queue of c holds its latest entries, and their operations are those
  that c pushed since tau, less L. The entries are the most of c's latest entries whose
  operations fit, a fold counting two, or one when it is at the head and half served.
- In the second case d is served once in the window (twice for a fold) and keeps its other
  entries, while c gains its entries pushed since tau and loses fewer than L, short by the first
  halves H_c of its folds. These are folds of c in the busy period that are not among its latest
  E_c(t) - 1 entries, and at most one in two of the L cycles. W(t) is at least the entries of
  both classes, and adding the two limits removes E_c(tau):

  .. code-block:: text

     2 E_c(t) <= W(t) + 1 - [c is conductor] + a_c(tau..t-1) - a_d(tau..t-1) - L + H_c

  with a_c and a_d the entries pushed. Since d held E_c(tau) + [c is conductor] entries at
  tau, E_c(t) is also at most the entries d pushed in the busy period before tau, less
  [c is conductor], plus a_c(tau..t-1) - L + H_c. The second case needs d to have pushed at
  least 1 + [c is conductor] entries before tau.

Tau is not known from the image, so the bound B_c(t) takes each form at its largest over tau in
the busy period, the larger of the two cases, and at most W(t) and the entries that c pushed in
the busy period. Each maximum follows a recursion of one step a cycle, as W does, and the limit
on H_c that depends on E_c(t) is met by a search over E_c(t).

**Work term.** A group of class c in cycle t meets no queue shortage when

.. code-block:: text

   B_c(t) + A_c(t) + N_c(t) <= D

where D is the queue depth, A_c(t) is 1 when the row of c is still open from cycle t - 1, and
N_c(t) the entries that the group needs: one unless it extends the row to its west, and one more
for a possible fold. The work margin of a stream is the least D - (B + A + N) over its groups.
Closed records are read in the cycles in which W = 0, so the closes of each line must also stay
within its idle cycles.

Where both classes push alike, as in a run of two-part pairs, the second case at tau = t - 1
gives B_c = (W + 1 - [c is conductor]) / 2, rounded down. A pair that starts a row in each class
beside an open row then holds when W stays within the total room before it, and each class
within the class room. A run from empty queues reaches W = 16 before its pair 16, the last of a
run of 17, and 17 before the next, so 17 pairs are held and 18 are not, as in the table above.
The constants of the bound follow in the table below.

.. table:: Constants of the density bound

   ================  =====  =====================================================================
   Constant          Value  Derivation
   ================  =====  =====================================================================
   queue depth D     10     entries of each class's update queue
   class room        8      D - 2, entries of one class beside its open row and the new entry
   total room        16     2 (D - 2) operations of backlog before a pair that ends a row and
                            starts one in each class
   labels            126    labels of each class
   merge entries     64     merge-table entries of each class
   ================  =====  =====================================================================

The constant form holds only where both classes push alike and no fold is reserved, so the bound
is the form per group above. Without merges it equals the simulated entries in every cycle of
300 streams of drawn pushes (``python3 -m pytest tests/model/test_density_bound.py``). With
merges, where H_c can count folds that the other case does not serve, it can exceed them. Its
peak equals the simulated peak of each class in every committed case
(``python3 model/density_bound.py --occupancy tests/cases/*``), and exceeds it in drawn streams
rich in folds.

**Parts term.** A label is in use from the first line of its part through the line after its
last. It is freed in the next line, when its closed record is read, and a merged label a line
later through the merge table. The model counts a label being freed as in use for that whole
line, and one label more while any is being freed, since a label freed in the cycle before a take
reaches the ready register a cycle late. A line in which a part of class c starts therefore needs

.. code-block:: text

   open parts + labels being freed + [any being freed] <= 126

The earlier limit of 120 open parts keeps 6 labels, which covers 5 labels being freed in a line
where parts start and no more. With 120 open parts and 10 labels of one class being freed in such
a line the model needs 130 labels, so the term counts the freed labels itself. Such a stream (110
strokes through the swath and 10 that stop and start again) ran in the bench's ``graph`` run at
commit c517569 without overflow, because freed labels return early in the line. It is not a
committed case. The model's count cannot show that margin, so the term keeps to the model, and a
stream beyond the parts term can still be held.

**Merge term.** A merge-table entry made in line y is looked up through line y + 1, expires at
its end, and is released in line y + 2, one a cycle in every cycle in which no closed label of the
class is freed. A line frees at most 126 closed labels of a class in its 520 cycles, so every
expired entry is released within the line. The table therefore holds the merges of a line and of
the two lines before, which must stay within 64 for each class. The count of the line two before
is conservative, since its entries leave during the line.

2.5 Rule evaluator
------------------

A branch is closed when the line below holds no continuation of it. The rule evaluator reads the
closed record, converts its layer to a width, compares it with the limits of its class and writes
any violation into the 16-entry FIFO that feeds ``m_axis``. When the FIFO is full, a further record
is dropped and counted.

The evaluator holds two limit banks. The bank of a swath's parity is loaded from the pixel-side
shadow bank at the swath's first beat, so the limits of a new swath never reach the last branches
of the previous one. A swath holds at least 16 lines, more than the K+3 lines that its last record
can take, so a bank is free again before it is next loaded.

2.6 Swaths and flushing
-----------------------

Every line carries a swath number. Each window stage and the graph builder treat rows of another
swath, and rows above the first line of a swath, as background. The SRAMs have no defined content
after power-up or reset, and no output ever depends on SRAM content that was not written in the
current swath. A new swath therefore pushes the previous one out of the pipeline with no gap.

When the input has been idle for 64 cycles after the last beat of a swath, the block inserts K+2
background lines to close that swath's branches. A flush line is never cut short, and a new
swath's first beat waits for the flush line in progress. A source at the 520-cycle line rate
leaves 8 idle cycles a line, so no flush starts in a stream and ``line_cycles`` stays within 520
across swath boundaries.

2.7 Latency
-----------

The record latency is built up as listed below, in line times of 520 cycles.

.. table:: Record latency

   ======================================  ===========
   Step                                    Lines
   ======================================  ===========
   K thinning stages and the classifier    K+1
   Branch closed by the graph builder      1
   Evaluation and FIFO entry               1
   Total                                   K+3
   ======================================  ===========

A record therefore leaves within K+3 line times of its branch's last pixel while
``m_axis_tready`` stays high.

2.8 Memory BIST
---------------

Memory BIST runs a March C- test on every SRAM at once through the macros' own BIST ports. The
sequencer broadcasts address and operation to a register stage inside each SRAM wrapper
(``bist_*_q``), which is placed at the SRAM's pins, so that only short wires reach the BIST inputs.
BIST has no latency requirement, and the broadcast net has a whole cycle to reach every SRAM. Each
SRAM has its own checker behind its read register. A request is accepted only while no swath
is open, no flush line runs and the graph builder holds no record, and ``s_axis_tready`` is then
held low. Both ports of each SRAM are idle for a cycle either side of every change of its BIST
enable. A BIST cut short by ``pix_rst_n`` reads back as not run, and the BIST enables are held off
in the test modes.

3 Clocks, resets and test modes
===============================

3.1 Clocks
----------

Three clocks enter the block. They are listed below with the generated shift clocks.

.. table:: Clocks

   =================  =================  ===================  ======================================
   Clock              Source             Period               Clocks
   =================  =================  ===================  ======================================
   ``pix_clk``        port               8.51 ns (117.5 MHz)  pixel pipeline, SRAMs, BIST, pixel
                                                              side of the crossing
   ``hclk``           port               10 ns                AHB-Lite slave and registers
   ``test_clk``       port               10 ns                shift phase counter, every register
                                                              in the test modes
   ``shift_clk0..3``  group clock gates  40 ns, rising at 0,  shift group 0 to 3 in shift mode
                                         10, 20 and 30 ns
   =================  =================  ===================  ======================================

``pix_clk`` and ``hclk`` are asynchronous to each other.

3.2 Resets and the configuration crossing
-----------------------------------------

Each clock domain has its own reset, ``pix_rst_n`` for the pixel domain and ``hresetn`` for the
fabric domain. Each is asserted asynchronously and released through a two-stage reset synchronizer
in its own domain. Either may be asserted alone, and each must be held for at least 8 cycles of the
slower clock so that the other domain sees it and every handshake returns to idle.

The AHB slave leaves reset two ``hclk`` cycles after ``hresetn`` rises. A transfer whose address
phase falls in those cycles is taken into registers without reset, which sample the bus only while
the synchronized reset is asserted, and gets wait states until the first cycle out of reset, where
it is served as any other. No register of the slave uses the raw ``hresetn``, so the reset still
reaches nothing but its synchronizer.

Limits cross to the pixel domain by a request and acknowledge handshake. A commit copies the
staging registers into send registers, which have no reset and change only between transfers. The
pixel side captures them into a shadow bank with a pending bit and never waits for pixels. After
its own reset the pixel side requests a fresh copy, and ``s_axis_tready`` stays low until that copy
is complete. The pixel side ignores requests until ``hresetn`` has been released for two
``pix_clk`` cycles, so ``hresetn`` alone leaves the pixel configuration as it was. Status
returns by the same kind of handshake and is sent again as soon as the last copy is acknowledged,
whether the pipeline is busy or idle.

Each receiving side is held in reset by a two-stage reset synchronizer, in its own domain, of the
sending domain's synchronized reset. The configuration and BIST receivers in the pixel domain are
held until the fabric logic has been out of reset for two ``pix_clk`` cycles, and the status
receiver in the fabric domain until the pixel logic has been out of reset for two ``hclk`` cycles.
A request that a reset cuts short, with its data loaded at the edge where the reset arrived, is
therefore never taken. The status sender is held with the fabric side, so the first snapshot after
``hresetn`` is loaded after the release. A BIST request is kept in the fabric domain until the
pixel side acknowledges it, so that one met by a pixel reset is sent once that reset has ended.

The age of a status read follows from the steps of one status transfer and the start of the
next, listed below for a snapshot taken at ``pix_clk`` edge P. Each synchronizer has two stages,
a signal launched at an edge of one clock is first taken at the next edge of the other, and n is
the smallest whole number of ``hclk`` cycles longer than three ``pix_clk`` cycles.

.. table:: Status transfer steps

   ====  ===============================================================  =====================
   Step  Event                                                            Latest
   ====  ===============================================================  =====================
   1     Snapshot registers load and the request rises (edge P)           P
   2     Request through the fabric side's two stages; copy loaded and    3 ``hclk`` cycles
         acknowledge raised at the next edge (edge C)                     after P
   3     Acknowledge through the pixel side's two stages; request         3 ``pix_clk`` cycles
         lowered at the next edge                                         after C
   4     Fall of the request taken by the fabric side's first stage       n ``hclk`` cycles
                                                                          after C
   5     Second stage, then the acknowledge lowered (edge A)              2 ``hclk`` cycles
                                                                          later
   6     Acknowledge's fall through the pixel side's stages; next         3 ``pix_clk`` cycles
         snapshot and request at the next edge (edge P')                  after A
   7     Request taken by the fabric side's first stage                   n ``hclk`` cycles
                                                                          after A
   8     Second stage, then the next copy loaded (edge C')                2 ``hclk`` cycles
                                                                          later
   9     Last read of the old copy: ``hrdata`` registered at C' from      1 ``hclk`` cycle
         the old copy, sampled by the master at the next edge             after C'
   ====  ===============================================================  =====================

The steps add up to 3 + (n + 2) + (n + 2) + 1 = 8 + 2n ``hclk`` cycles. Steps 3 and 4 begin on
an ``hclk`` edge, take at most 3 ``pix_clk`` cycles (25.53 ns) on the pixel side and end on the
next ``hclk`` edge, so at the nominal clocks they end within 30 ns and n is 3. A status read is
therefore at most 14 ``hclk`` cycles (140 ns) old. Since n ``hclk`` cycles are at most 3
``pix_clk`` cycles plus one ``hclk`` cycle, the bound for any ratio of the clocks is 6 ``pix_clk``
cycles plus 10 ``hclk`` cycles (151.06 ns at the nominal clocks), which is reached only when every
crossing just misses an edge. The ratio of 117.5 MHz to 100 MHz does not allow that. The snapshot
interval, steps 2 to 6, is more than 77.02 ns and at most 105.53 ns, so a snapshot is taken every
10 to 12 ``pix_clk`` cycles. A receiver that loads the copy one cycle after the acknowledge rises
(mutant 24 of the test plan) makes step 9 one cycle later, 15 cycles in all.

These figures hold at zero delay between the domains, as in simulation. In the layout the delay of
the request into the fabric side's first stage adds once to the age, and the delays of the
acknowledge and the request add to the 25.53 ns of steps 3 and 4 and of steps 6 and 7. The bound
of 14 cycles plus the request delay therefore holds while those two delays together stay below
30 - 25.53 = 4.47 ns, setup times included.

The constraints of func mode bound the two crossings by their register pins. The layout's repairs
time each mode's own constraints from the clock tree on, so they hold the bounds too, while
synthesis and placement keep the merged constraints and their one-period bound. The request is
bounded at 1.8 ns and the acknowledge at 2.0 ns, each from the clock pin of the launch register to
the data pin of the first synchronizer stage (section 6). These bounds take precedence over the
one-period bound of the other crossings. The 3.8 ns together leave 0.67 ns of the 4.47 ns, which
covers the 0.26 ns setup uncertainty of both captures with 0.15 ns to spare. The bounds leave out
clock latency. Around the loop each domain's tree delay appears once at a launch and once at a
capture, so it cancels except for the skew between the two registers of a domain, which is about 1
ps in the layout below. The acknowledge gets the larger share because in the test modes its capture
register is clocked later than its launch register, so hold repair adds delay to it. With these
bounds a status read is at most 14 ``hclk`` cycles plus 1.8 ns old at the nominal clocks. In the
test modes ``test_clk`` clocks both sides, so both paths belong to one clock and are timed against
its period, and the status age does not apply.

The two crossings on the final layout of release 1.4 are listed below. The delays and slacks under
the new bounds come from the router's timer with the kit's extraction rules, on the final DEF of a
rebuild of that layout by ``make gds`` at commit e0d075e, in func mode at the slow corner. Under the
former 8.51 ns bound the same timer gives +7.065 ns and +6.862 ns of slack, within 0.01 ns of the
sign-off of run route-k10-g, whose delays form the last column.

.. table:: Status crossings on the layout of release 1.4, func mode, slow corner

   ===========  ========  ===================  ============  ==========================
   Crossing     Bound     Delay with setup,    Slack,        Delay with setup,
                          router's timer       router's      sign-off of route-k10-g
                                               timer
   ===========  ========  ===================  ============  ==========================
   Request      1.8 ns    1.445 ns             +0.355 ns     1.455 ns
   Acknowledge  2.0 ns    1.648 ns             +0.352 ns     1.649 ns
   Together     3.8 ns    3.093 ns                           3.104 ns
   ===========  ========  ===================  ============  ==========================

The sign-off of release 1.5 (run route-k10-l) times the two bounds on its own layout at the slow
corner: the request takes 0.692 ns with setup, +1.108 ns of slack, and the acknowledge 0.997 ns,
+1.003 ns, 1.69 ns together. The repairs of release 1.5 aim at 1.0 ns of setup slack on these
bounds as on every functional path, which leaves the acknowledge's hold in the test modes at
+0.048 ns, the block's worst hold.

3.3 Test modes
--------------

The three timing modes are listed below. Each has its own SDC.

.. table:: Timing modes

   ===========  =============  =========================  =====================================
   Mode         ``test_mode``  ``scan_en``                Clocks timed
   ===========  =============  =========================  =====================================
   ``func``     0              0                          ``pix_clk``, ``hclk``, ``test_clk``
                                                          (phase counter only)
   ``shift``    1              1                          ``test_clk``, ``shift_clk0`` to
                                                          ``shift_clk3``
   ``capture``  1              live, timed from its port  ``test_clk`` through every group gate
   ===========  =============  =========================  =====================================

In capture, where the tester moves it, ``scan_en`` is timed against 40% of the ``test_clk`` period
to every scan enable, clock gate and SRAM hold-off. In shift it is held, because a 16 ns input
delay cannot reach the 10 ns ``test_clk`` registers that it also feeds. The flow's own SDC leaves
it free, so that shift paths get hold repair. The SRAM hold-off is one net from ``clock_control``,
buffered as a tree, and each SRAM gates its own enables with it in a group of cells beside its pins
(``u_hold_gate``).

3.4 Clock structure
-------------------

The clock structure is fixed in ``clock_control`` and the wrappers, as sketched below.

::

   pix_clk  --+
              +-- clock mux --+-- early branch ------> SRAM clock pins
   test_clk --+  (test_mode)  |
                              +-- group gate 0 ------> group 0 gates and registers
                              +-- group gate 1 ------> group 1 gates and registers
                              +-- group gate 2 ------> group 2 gates and registers
                              +-- group gate 3 ------> group 3 gates and registers
   hclk     --+
              +-- clock mux ----- fabric group gate -> AHB slave and registers
   test_clk --+  (test_mode)
   test_clk ----- phase counter (2 bits) ------------> group gate enables in shift

In functional mode and in capture every group gate is open. In shift mode the 2-bit phase
counter, cleared while ``scan_en`` is low, opens gate g on every fourth ``test_clk`` cycle, so
group g shifts at 10g ns in each 40 ns period. The fabric gate opens on the phase of the group that
holds the fabric registers. Functional clock gates use ``sg13g2_slgcp_1`` with their test enable on
``scan_en``. SRAM enables are held off while ``scan_en`` is high in the test modes.

The SRAM clock pins are fed ahead of the registers, on a branch taken near the root. The offset is
sized from the SRAMs' input hold at the slow corner (section 6) and the hold buffers that a
shorter lead left at their pins, to 1.05 ns.

In both test modes each reset tree is driven straight from its reset port, past its synchronizer,
so shifted data can never reset a chain. The phase counter and the reset synchronizers are test
control and stay out of the chains.

3.5 Scan
--------

Scan is full scan with eight chains, two in each shift group, balanced within 5%. Chains never
leave their group. Registers are assigned to groups by clock-gated bank, through a table in the
top-level RTL that is balanced from the first synthesis count. The first assignment is given
below.

.. table:: Shift groups, first assignment

   =====  ==========================================================================
   Group  Units
   =====  ==========================================================================
   0      pixel input, stages 1 to 5
   1      stages 6 to 10
   2      stages 11 and 12 where K is above 10, classifier, graph builder
   3      rule evaluator, register file on both sides, memory BIST
   =====  ==========================================================================

The table was rebalanced from the scan stitching of the layouts since. In release 1.3 group 0
holds the input, the classifier, BIST with the registers at every SRAM and eight stages, groups
1 and 2 the merge tables, label pools and update queues of one class each, one stage and one
FIFO entry, and group 3 the rest of the graph builder, the evaluator, the register file and the
other thirteen FIFO entries: 2,422, 2,416, 2,416 and 2,461 registers, in chains of 1,208 to
1,231 (run route-k10-g). Two FIFO entries moved to group 3 when the deeper update queues added
76 registers to each of groups 1 and 2.

Scan flops are swapped in after the floorplan, so that placed timing includes them, and chains are
stitched by location after global placement. No chain ends on the first stage of a synchronizer.
From release 1.5, once the clock tree is built, each chain keeps its registers, its first and its
last, and is put in order again so that registers on one leaf net follow each other and leaves
under one branch buffer follow each other. A chain neighbour on the same leaf meets hold without
a buffer (section 4.7). In the layouts of release 1.5 this keeps 8,106 of the 9,682 neighbours
on one leaf, against 4,052 before, and lengthens the chains' path from 300 to 352 mm.

The shift edges of different groups must stay at least 8 ns apart at both corners. With edges
10 ns apart, this bounds the latency spread between group branches to 2 ns.

4 Floorplan
===========

4.1 Outline
-----------

The outline is the 3:2 die, wider than tall, whose core holds the block at 56% utilization. It is
derived from the synthesized netlist at K = 10, as given below. The scan flop growth is the area
that the scan swap adds to the synthesized flops, and the tree and repair allowance is 18% of the
cell area with scan. The die steps by a row (3.78 um) in height and by a site (0.48 um) in width,
and the 30.24 um margin on each side is 8 rows and 63 sites, so the core stays on both grids. Of
the 3:2 dies within the die area goal of the sign-off limits (5,400,000 um²), the one whose core
comes nearest 56% is taken.

.. table:: Outline at K = 10, run route-k10-c

   =====================================  ==========================
   Quantity                               Value
   =====================================  ==========================
   SRAM area, 13 macros                   1,841,900 um²
   Cell area after synthesis              753,185 um²
   Scan flop growth, 9,569 flops          138,896 um²
   Tree and repair allowance (18%)        160,575 um²
   Area to place                          2,894,555 um²
   Core area at 56%                       5,168,848 um²
   Die, 3:2                               2,840.64 x 1,893.78 um, 5,379,547 um²
   Core, 30.24 um margin on each side     2,780.16 x 1,833.30 um, 56.79%
   =====================================  ==========================

A core at 56% would need a die of about 5,470,000 um², over the goal, so the largest 3:2 die
within the goal is taken, and its core holds the block at 56.8%. The routed block of run
route-k10-c fills 57.1% of this core, by the utilization script of the project, within its
band of 56% +- 2 points.

4.2 SRAM arrangement
--------------------

The SRAMs have all their pins on one long edge. They are placed in facing pairs: the upper SRAM of
a pair is unrotated (R0) with its pins on its lower edge, the lower one is mirrored (MX) with its
pins on its upper edge, and the logic of both sits in the channel between them. Pairs stand back to
back, two halos (20 um) apart. The arrangement follows the data flow, as sketched below for
K = 10.

::

    north edge: VDD VSS VDD VSS VDD taps (TopMetal2)
    +--------------+--+--------------+--+-------------+----------------------+
    | S1   R0      |  | CLS  R0      |  | (free)      | LBL R0  | BRT R0     |
    |  channel     |  |  channel     |  |             |  graph  | record pins|
    |  S1,S2       |  |  S10,CLS     |  +-------------+---------+-----+------+
    | S2   MX      |  | S10  MX      |  |                             |      |
   w| S3   R0      |  | S9   R0      |  |  graph builder region       | eval-|e
    |  channel     |  |  channel     |  |                             | uator|
    |  S3,S4       |  |  S8,S9       |  |                             | strip|
    | S4   MX      |  | S8   MX      |  +-----------------------------+------+
    | S5   R0      |  | S7   R0      |  |  free: tree, repair and hold cells  |
    |  channel     |  |  column foot |  |                                     |
    |  S5,S6       |  |  S7, clock,  |  +-------------------------------------+
    | S6   MX      |  |  BIST seq.   |  |  south band: register file          |
    +--------------+--+--------------+--+-------------------------------------+
    south edge: AHB, test and fabric clock ports, VSS VDD VSS VDD VSS taps

Pixels enter on the west edge beside the channel of stages 1 and 2. Stages 1 to 6 run down the west
column. The data turn north in the second column, where stage 7 stands alone at the foot, facing the
clock control and the BIST sequencer, and the classifier pairs with stage 10 at the top. The label
memory (LBL) and the branch-record memory (BRT) stand along the north edge of the east region and
face one region of the graph builder below them. The evaluator and its FIFO take a strip along the
east edge below BRT, beside the ``m_axis`` pins, and the register file a band along the south edge,
beside the AHB pins. The macro placement script finds the SRAMs by query and takes these rules, not
fixed coordinates, and it stops when a channel or region would be denser than 60%.

4.3 Channels and regions
------------------------

Each channel and region is sized from the cell area of the units placed in it, measured on the
netlist at the floorplan with scan flops, plus the 18% tree and repair allowance, at no more than
60%. The west column is filled by its six SRAMs and three equal channels. In the second column the
free height is shared by its channels and foot in proportion to their areas. Global placement
spreads a unit evenly over its region, so the regions of the east are sized at 55% and anchored at
the SRAMs or the edge that they serve, and the rest of the east region is left free. The channels
and regions of run route-k10-d are listed below. The planned area of a channel is the cell area of
its units with scan flops and the allowance, and that of an east region is its capacity at 55%.
The placed area and density are what global placement put there (cells over row area, halos and
cut rows excluded).

.. table:: Channels and regions at K = 10, run route-k10-d

   ================  ============================  ===========  ===========  =================  ========
   Channel or        Units                         Planned      Placed       Size (um)          Placed
   region                                          area (um²)   area (um²)                      density
   ================  ============================  ===========  ===========  =================  ========
   channel S1,S2     stages 1 and 2                55,739       49,056       715.5 x 158.2      50.3%
   channel S3,S4     stages 3 and 4                56,306       49,212       715.5 x 158.2      51.9%
   channel S5,S6     stages 5 and 6                56,120       48,497       715.5 x 158.2      49.8%
   column foot       stage 7, clock control,       35,125       31,258       725.5 x 157.1      27.8%
                     BIST sequencer
   channel S8,S9     stages 8 and 9                55,903       49,985       725.5 x 270.0      28.0%
   channel S10,CLS   stage 10, classifier          53,090       47,506       725.5 x 257.4      27.9%
   graph region      graph builder                 646,162      530,981      1,134.3 x 1,035.8  45.2%
   record pins       graph builder, BRT strip      n/a          16,504       703.8 x 40.0       59.3%
   evaluator strip   rule evaluator and FIFO       105,337      88,104       184.9 x 1,035.8    46.0%
   south band        register file                 52,225       45,139       1,319.2 x 72.0     47.5%
   ================  ============================  ===========  ===========  =================  ========

Each unit keeps to its channel or region during global placement. The regions are then released,
because every later cell (port, tree, repair and hold buffers) belongs to no region and would be
kept out of all of them.

4.4 Cells at the SRAM pins
--------------------------

Each SRAM's read registers, the cells that drive its inputs (write data and address registers, the
BIST register stage, the hold-off gates and tie cells), found through any buffers, and every cell
of its wrapper are moved after global placement into a strip 40 um deep in front of its pin edge.
The cells are found by their connections to the SRAM pins and by the wrapper's instance path, so
new cells of the wrapper join their SRAM's strip without a change of script. A cell that serves two
SRAMs, such as a register of a shared BIST broadcast, stays where global placement put it. In run
route-k10-a, 3,366 cells were found at the 13 SRAMs and 48 served two.

The channel of a pair holds the strips of both its SRAMs, 40 um each, and the logic of its two
stages between them. ``scan_en`` reaches every scan flop, clock gate and SRAM hold-off (9,420
pins), and the repair of fanout and slew gives it a buffer tree: 1,739 buffers in 14 levels, with
at most 8 loads on a net, in run route-k10-a.

4.5 Clock trees
---------------

The clock trees are built to the bars of the sign-off limits: clock-pin slew of at most 150 ps at
the typical corner, and registers on port paths within 3% of the period or 500 ps of their mean
(the block holds macros). The tree builder aims at 150 ps at the register pins at the slow corner,
which leaves the typical corner below the bar, and bounds the skew of each tree to 0.25 ns. In
capture every scan register is a port register, since ``scan_en`` reaches all of them, so the
bound must hold across the branches behind the four group clock gates and the fabric gate. The
SRAM clock pins hang on their own early branch, at least 1.05 ns ahead of the mean register
(section 6).
From release 1.5 each SRAM has a leaf buffer at the centre of its four clock pins, and the tree
builder builds the branch down to these buffers. The tree's last nets are then 20 to 40 um long.
Built to the bare pins, the branch ended on leaf nets of up to 700 um, whose resistance the
router's extraction and sign-off's read nearly two to one apart. Delay cells that balance a branch
may overshoot their target by a quarter of their delay, and a buffer closes the rest, so that the
SRAM branch never ends late, since its read paths would pay for it. The branches of the test
control registers are balanced with buffers alone.

The SRAM branch can only be delayed, not hastened. Where the register trees come out too short
for the bare SRAM branch to lead them by 1.05 ns, a buffer ahead of the register trees of
``pix_clk``, with delay cells if needed, delays the registers instead. The registers of ``hclk``
are then delayed with buffers alone to 0.2 ns ahead of the ``pix_clk`` registers, so that the
crossings between the two clocks keep their hold in the test modes, where ``test_clk`` drives
both. The status acknowledge, whose bound is the wider, takes the hold delay there (section 4.7).
On the netlist of release 1.7 the register trees came out at 2.888 ns at the slow corner on
placement wires (run route-k10-p, build p1). In run route-k10-q the bare SRAM branch came out at
1.842 ns, and one buffer brought the registers to 3.007 ns and the offset to 1.165 ns, and the ``hclk`` registers went from 2.092 ns to 2.771 ns with a buffer and five
more. In the development builds of run route-k10-p, offsets of 0.787, 0.989 and 1.165 ns on
placement wires left 1,254, 616 and 44 hold buffers on SRAM pins, and ``hclk`` registers level
with the ``pix_clk`` registers left a hold miss of 0.018 ns on the status request.

On run route-k10-c the sign-off measured 114.1 ps of clock-pin slew at the typical corner and
0.204 ns of port register spread from the mean (capture, slow corner). The project's shift edge
script, on the routed layout with its own extraction, gave the smallest spacing between the
latest shift edge of one group and the earliest of a neighbouring group as 9.553 ns at the slow
corner and 9.765 ns at the fast corner, against the bar of 8 ns. No further balancing of the
group branches was needed.

4.6 Spare cells
---------------

From release 1.3 the layout holds spare gates, so that a later logic fix can be made by a change
of the metal layers alone. They are added after global placement, once every unit has its place,
in 16 clusters: one in the channel or foot of each of the ten thinning stages, four spread over
the graph builder's region, one in the evaluator strip and one in the south band of the register
file. The classifier shares its channel with stage 10. A stage's cluster is centred at the median
of that stage's cells, so the two stages of a channel get clusters of their own. The graph
builder's four stand at the middles of the quarters of its region, and the evaluator's and the
register file's at the medians of their cells. Each cluster holds the mix below, placed around
its centre and legalized with the rest of the cells.

.. table:: Spare cells of one cluster

   ====================  =====  =============================================
   Cell                  Count  Use
   ====================  =====  =============================================
   ``sg13g2_inv_2``      4      inversion, small repeater
   ``sg13g2_buf_2``      4      repeater, delay for hold
   ``sg13g2_nand2_1``    4      two-input logic
   ``sg13g2_nor2_1``     4      two-input logic
   ``sg13g2_a21oi_1``    3      AND-OR with inversion
   ``sg13g2_o21ai_1``    3      OR-AND with inversion
   ``sg13g2_mux2_1``     2      select
   ``sg13g2_tielo``      6      holds the 48 inputs low, 8 at most a cell
   ====================  =====  =============================================

This gives 384 gates, 1% of the logic cells, and 96 tie cells, 480 cells in all. Every input
is tied low and every output is left open, so the spares draw no switching power, and each is
marked as not to be touched, so that no repair step removes or resizes it. A metal-only change
takes a spare's input off its tie cell and its output onto the net to be changed.

The spares take no part in the function of this release. They are the usual provision of a
production block for a fix in the metal layers alone, which costs a few masks instead of a full
set, and they take 0.08% of the core.

No register is among the spares. A register marked as not to be touched stops the clock tree
builder, and one left free would be clocked by the tree, join a scan chain and appear in the
netlist as a register that the RTL does not have. A fix that needs state must therefore be a
full layout change. The spare list, with each cell's instance, cell, place and region, is
written from the final layout (integration notes, section 10).

4.7 Timing repair and hold margins
----------------------------------

From the clock tree on, every repair times the three modes' own constraints at both corners, six
scenes in all, so that the port budgets of the test modes and their clocks reach the repairs as
they reach sign-off. The merged layout constraints, which leave ``scan_en`` and ``test_mode`` free
and time the data ports on the functional clocks only, serve synthesis and placement alone. The
repair after the tree aims at +1.1 ns of setup on placement wires and the routed repair at
+1.0 ns on extracted wires, so that the functional paths keep the +0.9 ns of release 1.4.

Hold is repaired without a margin before routing. The routed repair keeps a margin that covers
only the difference between the router's extraction and timer and sign-off's; the 0.05 ns hold
uncertainty of the constraints stays as it is. The margin is derived from the correlation of the
two at the fast corner, for the endpoints that the repair sees under 0.4 ns, measured on layout
j2 of run route-k10-j once the SRAM branch and the repair scenes were fixed. It is given below by
endpoint class, in ns.

.. table:: Repair optimism and hold margin by endpoint class

   ==============================  =======  =======  ======================
   Endpoint class                  p99.9    Max      Margin the class needs
   ==============================  =======  =======  ======================
   Scan data of a chain register   +0.040   +0.067   0.07
   Register D                      +0.071   +0.077   0.08
   SRAM functional pin             +0.068   +0.068   0.07
   SRAM BIST pin                   +0.037   +0.037   0.04
   Port paths, all                 +0.096   +0.119   see below
   Port paths, repair under 0.3    n/a      +0.052   0.06
   ==============================  =======  =======  ======================

From release 1.6 the repairs after the tree and after global routing hold data slews to 1 ns,
against the cells' 2.5 ns. On a weak cell that drives a long net, sign-off's 1.12 times
capacitance at the slow corner reads as delay: a BIST compare path with 2.1 ns of slew read
+1.33 ns at the router's extraction and +0.77 ns at sign-off (run route-k10-n). The routed repair
keeps the cells' own limit, since on routed wires its slew repair left nets at 2.75 ns.

The router's repair takes one hold margin for the whole block, so the block takes the largest
that a class needs, 0.08 ns. The port paths that read more than 0.08 ns optimistic are the scan
inputs into the first register of their chain, at 0.6 ns of repair slack and more, and the AHB
read data outputs in shift, at 0.40 ns, both far from the margin. The outputs read apart because
in shift mode the repair and sign-off took different registers as the reference of ``test_clk``
(design review, row I5). Since run route-k10-m the routed repair reads the references on its
wires and takes sign-off's. On that layout every register and SRAM class stays within +0.071 ns
(register D pins) and the port paths within +0.104 ns at any slack, so the margin of 0.08 ns is
kept (run route-k10-m, section 5). On the layout of release 1.6 the margin that covers every
register and SRAM endpoint is 0.073 ns (p99.9 0.064 ns), so 0.08 ns stands (run route-k10-o). The hold slack of every endpoint without its buffers (run
hold-measure-k10-h) shows what the margin costs. On one clock leaf a scan data pin has 0.207 ns
without a buffer, so any margin under about 0.15 ns leaves the chains without hold buffers, and
the 0.2 ns of release 1.4 put one on nearly every scan data pin.

5 Power grid and IR drop
========================

5.1 Grid
--------

The grid uses Metal1 followpins, Metal5 stripes across every SRAM to reach its upright Metal4
supply pins, TopMetal1 stripes running north to south and TopMetal2 stripes running east to west.
Signals stay on Metal1 to Metal5. The block's only supply pins are ten TopMetal2 taps, five VDD
and five VSS, alternating along the north and south edges as sketched in section 4.2. The chip
feeds the block only there.

5.2 IR budget
-------------

Static IR drop is limited to 2% of the supply on each rail at 1.25 times the power of each
workload. Drop is linear in current, so the limit is 2% / 1.25 = 1.6% at the power that sign-off
simulates. The block is one flat level, so the whole budget lies between its taps and its cells.
The derivation for the functional workload is given below. Its power is an estimate at the typical
corner, most of it in the stage SRAMs.

.. table:: IR budget, functional workload (estimate)

   ================================================  ====================
   Quantity                                          Value
   ================================================  ====================
   Functional power (estimate)                       150 mW
   Power at 1.25 times                               188 mW
   Current per rail at 1.2 V                         156 mA
   Current per tap                                   31 mA
   Drop limit, 2% of 1.2 V                           24 mV
   Grid resistance allowed, taps to any cell         0.15 ohm
   Drop with the stock TopMetal stripes              about 2.2%
   Drop with 10% of each TopMetal layer per net      about 0.7%
   ================================================  ====================

The stock TopMetal stripes of the platform (2.2 um every 75.6 um) give each net 2.9% of the layer,
which misses the limit. Each supply net therefore takes at least 10% of TopMetal1 and of
TopMetal2. This scales the top-metal part of the drop by 2.9 / 10, to about 0.6%, and with the
lower layers to about 0.7%. The shift workload runs random fill in all groups, one group switching
on each shift edge, and is signed off against the same limits from its own simulated power.

6 Timing budget
===============

The SRAM read path sets the clock plan. A 2P 512x32 gives its data 6.63 ns after the clock at the
slow corner (0.19 ns clock slew, 10 fF load), 6.97 ns with the 5% derate, against 8.25 ns of period
after setup uncertainty. The read data therefore goes straight into a register placed at the pins.
The SRAM inputs need long hold at the slow corner (1.03 ns on data and 0.85 ns on address, 0.40 ns
and 0.34 ns at the fast corner). The SRAM clock pins are therefore clocked at least 1.05 ns ahead
of the registers. The setup times of data and address are negative, so the early clock costs them nothing,
but the enables need setup at the slow corner (0.45 ns on ``A_MEN`` and ``B_MEN``, 0.44 ns on
``A_WEN``, 0.13 ns on ``B_REN``), and the early clock takes its lead from their budget. With the 5%
derate on the 2 to 3 ns of clock path that the SRAM branch does not share with the registers, the
early offset shrinks by about 0.3 ns in the hold check, and hold repair adds delay to the SRAM
inputs that it leaves short, inside the pin strips of section 4.4.

Port budgets count from the mean clock arrival at the registers of the port's clock, as the
sign-off command times them, so the insertion delay of the tree is outside every port budget.

The main paths are budgeted below at the slow corner, with 5% derate and 0.26 ns setup
uncertainty. The SRAM figures come from the kit's Liberty at 0.19 ns slew and 10 fF.

.. table:: Timing budget

   ============================================  ================================================
   Path                                          Budget
   ============================================  ================================================
   2P 512x32 clock to read register              6.97 ns read, 1.28 ns left for wire, setup and
                                                 skew, 2.08 ns with the early clock
   2P 512x16 clock to read register              6.76 ns read, 1.49 ns left, 2.29 ns with the
                                                 early clock
   2P 256x32 read in the record read-modify-     5.61 ns read, then a full cycle to update and
   write                                         write
   Label loop, left label to new label           one cycle, selection only
   Pixel input to first register                 8.51 - 3.4 - 0.26 = 4.85 ns, one register stage
   FIFO register to ``m_axis`` ports             8.51 - 4.26 - 0.26 = 3.99 ns
   AHB address and data phase                    10 - 4.5 - 0.26 = 5.24 ns each way
   Crossings and asynchronous inputs             ``set_max_delay`` of at most 8.51 ns
   Status request and acknowledge crossings      1.8 ns and 2.0 ns by register pins, 3.8 ns of
                                                 the 4.47 ns of section 3.2
   Shift paths between chain neighbours          40 ns, hold at the fast corner against the skew
                                                 within a group
   Scan ports in shift                           16 ns of the 40 ns period on each side
   ``scan_en`` in capture                        4 ns input delay, 5.74 ns left in the 10 ns
                                                 period to a register, 4.49 ns to an SRAM
                                                 enable (early clock and enable setup)
   ============================================  ================================================

Placed timing at the slow corner, with scan flops, clock gates, derates and uncertainty included,
must be within 5% of the period (WNS no worse than -0.43 ns) before the RTL is frozen. Long paths
are fixed in the RTL, not in the flow. Each register-to-register path is kept to about 20 to 25
levels of simple gates.

7 Verification and sign-off
===========================

The specification and a Python reference model come first. The model is written from the
specification and generates the test cases, with their expected records. The self-checking
testbench is written from the specification alone, independently of the RTL. It drives and
observes only the ports, and compares the block's records with the model's. Its runs, the
assertions and the project's own scripts are listed in the *Aralia-SRC test plan*. One run is the
dense fine-pitch workload at the density bound, which measures ``line_cycles`` and gives the
functional activity for power. Another shifts random fill through all groups and gives the shift
activity.

The targets stand in the sign-off limits, which are the specification's. The sign-off command
checks the testbench on the RTL and the netlists, coverage and mutants, equivalence, crossings,
timing in every mode at both corners, electrical limits, placement, routing, the power grid, IR
drop in each workload, DRC and LVS. The project's own scripts cover what it does not measure:

- a shift simulation through every chain of the final netlist,
- chain balance and group membership,
- the 8 ns spacing of shift edges, from STA arrivals at both corners,
- a four-state reset simulation in which no control output is unknown,
- utilization against the outline, and the floorplan and scan rules in CI.

CI runs the lock, design and bench checks of the sign-off command, with mutants from the first
landing whose testbench passes and coverage from RTL freeze on. It also runs the flow through
global placement with an equivalence proof of its netlist, the early sign-off on the placed design,
and the floorplan and scan script. The full sign-off rebuilds the block from a clean checkout to
GDS and runs the sign-off command and the project's own scripts.

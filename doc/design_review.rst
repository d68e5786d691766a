..
   ----------------------------------------------------------------------------
   design_review.rst : review findings on the plan and their fixes
   ----------------------------------------------------------------------------

=========================
Aralia-SRC design review
=========================

1 Plan review
=============

The plan was reviewed against the requirements before design work began. Each finding is a
concrete case, worked through the plan, that fails. A finding is serious when it gives wrong
results or misses a target, and minor when it costs margin or corrects a figure. The fix now stands
in the plan or the specification, and the last column names the testbench run, sign-off check or
project script that covers it. Testbench runs are named as in the *Aralia-SRC test plan*.

The findings of the plan review are listed below.

.. list-table:: Plan review findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A 40-pixel space still holds a 30-pixel residue after ten stages. Its inside reaches the
       classifier as junction pixels, uses up labels on every line, and a space violation at its
       border is lost.
     - serious
     - A pixel that stage K+1 could still delete, or that lies in an alive 2x2 block of its class,
       is wide. Wide pixels get no label and are not checked. Refined by R1.
     - ``rules`` run, with regions too wide to reduce beside a narrow gap that is still reported
   * - D2
     - The centre of an 11-pixel conductor takes layer 9, because no stage after stage 10 sees
       that stage's deletions. Strokes of 10 and 11 pixels read alike, so a compliant 11-pixel
       stroke is flagged.
     - serious
     - The classifier applies the layer rule once more without deleting. The width is the layer
       plus one.
     - Model tests, and ``rules`` run with strokes of widths K and K+1 of both classes
   * - D3
     - 2-pixel conductors at columns 0-1 and 3-4 leave a 1-pixel space at column 2, so pair (2, 3)
       holds a space and a conductor skeleton pixel on every line. With one label per pair the
       space branch is merged or lost, and the near-short is missed.
     - serious
     - One label per pixel, chosen among neighbours of its own class. The label memory holds two
       8-bit labels a word, and the record queue takes two updates a cycle.
     - ``rules`` run, with mixed-class pairs (near-short and near-open)
   * - D4
     - Limits written before the camera starts wait for a line boundary that never comes, and a
       second write tears the first. With a toggle crossing, a lone reset of either domain loads
       defaults or a cleared bank depending on the toggle's parity. Status of the last lines never
       reaches the fabric side while the input is idle.
     - serious
     - Request and acknowledge into a pixel-side shadow bank with a pending bit, independent of
       pixel flow. A fresh copy after each pixel reset, and status sent again as soon as it is
       acknowledged. Each receiving side is held in reset by a reset synchronizer of the sending
       domain's reset, so the pixel side ignores requests until ``hresetn`` has been released for
       two ``pix_clk`` cycles and the fabric side ignores status until ``pix_rst_n`` has been
       released for two ``hclk`` cycles. The status sender is held with the fabric side.
     - ``resets`` run, with each reset alone in every cycle of a commit and of a status transfer.
       ``swaths`` run, with limits written while idle. ``make check-reset-skew``, a commit met by
       ``hresetn`` that reaches the request 0.3 ns after the send registers, on the RTL and on its
       netlist. The cases ``first_snapshot_after_fabric_reset``, ``bist_request_in_pixel_reset``
       and ``bist_request_cut_by_fabric_reset`` (test plan, section 2.5)
   * - D5
     - 3-pixel conductors with 3-pixel spaces across a line open 341 branches against 256 labels,
       and a 4-pixel pitch fills all 256. The dense workload would run in overflow, and a full
       merge table would split a branch without notice.
     - serious
     - The specification bounds the density at 240 open branches across a line, a mean pitch of
       9 pixels or coarser. A shortage of labels, merge entries or queue space counts as label
       overflow and flags the branch.
     - ``workload`` run at the bound with no overflow, ``overflow`` run one pitch step beyond it
   * - D6
     - The second stage of a reset synchronizer is a scan flop. Random fill shifts a 0 into it and
       resets the pixel registers during shift. A stitched phase counter opens the group gates on
       random phases.
     - serious
     - In the test modes each reset tree is driven from its port, past its synchronizer. The phase
       counter and the reset synchronizers stay out of the chains, and the reset crossings are
       listed by mode.
     - Shift simulation through every chain with random fill, ``shift`` run
   * - D7
     - A flush of K+2 lines after each swath makes two 100-line swaths back to back average 543
       cycles a line.
     - minor
     - Rows of another swath are background, so a new swath pushes the previous one out. Flush
       lines start only while the input is idle. Refined by R4.
     - ``workload`` run, measuring ``line_cycles`` across a swath boundary
   * - D8
     - At K = 12 the SRAM columns need 3,145 um in a 2,902 um core. At K = 11 only 73 um is left
       for the gaps.
     - serious
     - At K = 11 and 12 the classifier, label and record SRAMs move to a mirrored row along the
       south band, under three stage columns. The arrangement for the chosen K is checked with its
       channel and gap widths before RTL freeze.
     - Floorplan run at the chosen K, with the placed density of each channel
   * - D9
     - With ``scan_en`` free in shift, its 16 ns input delay reaches the phase counter, the group
       gates and the SRAM hold-off on the 10 ns ``test_clk``, about 8 ns short. Held in every
       mode, it is never timed.
     - serious
     - ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. In ``capture`` it is live and
       timed at 40% of the ``test_clk`` period to every scan enable, clock gate and SRAM hold-off.
       The flow's own constraints leave it free, so that shift paths get hold repair.
     - Sign-off timing in ``capture`` mode
   * - D10
     - The SRAM read path used the table's smallest entry (6.56 ns). At 0.19 ns slew and 10 fF it
       is 6.63 ns, 6.97 ns derated, which leaves 1.28 ns without the early clock. The data-pin hold
       at the slow corner is 1.03 ns, not 0.85 ns.
     - minor
     - Figures corrected. The early SRAM clock offset is sized from the SRAM input hold at the
       slow corner.
     - Sign-off slack at both corners on the SRAM input and read paths
   * - D11
     - BIST started during a swath raises the BIST enable while port B reads. A pixel reset during
       BIST drops the BIST enable and the BIST memory enable together. The following lines then
       read test patterns.
     - minor
     - BIST is accepted only with no swath open and the input stopped. Both ports are idle for a
       cycle either side of each change of the BIST enable. A BIST cut short by ``pix_rst_n``
       reads back as not run, and the BIST enables are off in the test modes.
     - ``bist`` run on the RTL and the final netlist, with a reset during BIST
   * - D12
     - Stitching by location ends chains at the flops nearest the south-edge ``scan_out`` pins,
       where the clock-domain crossing sits. A chain that ends on a synchronizer's first stage
       fails the crossing check.
     - minor
     - No chain ends on the first stage of a synchronizer.
     - Sign-off crossing check on the final netlist
   * - D13
     - With ten taps, the stock TopMetal stripes (2.2 um at a 75.6 um pitch) give about 2.2% drop
       at 1.25 times the functional power of about 150 mW.
     - minor
     - Each supply net takes at least 10% of TopMetal1 and of TopMetal2, for about 0.7%.
     - Sign-off IR drop in both workloads

2 Specification review
======================

The specification was reviewed in the same way once written, because it changed the architecture
in places. Section numbers in this table refer to the *Aralia-SRC skeleton rule checker
interface*. The findings are listed below.

.. list-table:: Specification review findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A narrow trace or gap that reaches a wide area was closed there and never width-checked.
     - serious
     - Only wide pixels are exempt. The width of every branch is the smallest layer of its
       labelled pixels plus one (sections 4.3, 4.4 and 6.1).
     - ``rules`` run, with a 3-pixel trace between two 30-pixel pads and a 3-pixel gap opening
       into bare board
   * - R2
     - Branches ran through junctions, so a short spur merged into its trace and the spur rule
       could never fire.
     - serious
     - Junction pixels carry no label, so every arm at a junction is a branch of its own
       (sections 4.3 and 4.4).
     - ``rules`` run, with a 3-pixel spur on a 300-pixel trace
   * - R3
     - Limits loaded at a swath's first beat applied to the previous swath's last branches, which
       close after that beat.
     - serious
     - The rule evaluator holds two limit banks chosen by swath parity, each loaded at the first
       beat of its swath. A swath holds at least 16 lines (section 5.3).
     - ``swaths`` run
   * - R4
     - A short gap between swaths started a flush line, which then blocked or misaligned the next
       swath.
     - serious
     - Flush lines start only after 64 idle cycles and are never cut short (section 5.2). At the
       520-cycle line rate the gap is 8 cycles, so no flush starts. A source that pauses for 64
       cycles or more can still wait up to one line, once.
     - ``swaths`` run, with gaps of 8 and of 64 or more cycles and a first beat during a flush
       line. ``workload`` run
   * - R5
     - The first swath after a pixel reset could run with reset limits, before the fresh copy had
       arrived.
     - serious
     - ``s_axis_tready`` stays low until the fresh configuration copy is complete (sections 3.2
       and 8.3).
     - ``swaths`` and ``resets`` runs
   * - R6
     - ``hresetn`` asserted during a configuration transfer could present torn limits to the pixel
       side.
     - serious
     - The send registers have no reset and change only between transfers, and the pixel side's
       receiver is held in reset while ``hresetn`` is asserted and for two ``pix_clk`` cycles
       after, so a request that the reset cuts short, with the send registers loaded at that edge,
       is never taken (sections 8.2 and 10). Zero-delay simulation cannot show the metastable
       case, which the sign-off crossing check covers by structure.
     - ``resets`` run, with ``hresetn`` swept over every cycle of a commit. ``make
       check-reset-skew``, with ``hresetn`` reaching the request flop 0.3 ns after the send
       registers, on the RTL and on its netlist (test plan, section 5)

3 Reference model findings
==========================

Writing the reference model and its cases from the specification showed the faults below. R7, R9,
R10, R11 and R12 are settled in the specification and the model. R8 is settled in release 1.6 by
the end marks of the specification, for free ends at 0, 45 and 90 degrees. The RTL of R7 to R10 follows the rules of the specification. The findings are listed below.

.. list-table:: Reference model findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7
     - A 45-degree trace drawn with an even number of pixels per line thins to a staircase two
       pixels thick, which no stage deletes (A = 2 at every pixel). Every pixel of it has B = 4,
       so it is a junction, gets no label and is never checked. Only short stubs at its ends are
       labelled, and these can give false spur records.
     - serious
     - A staircase term joins the deletion rule of every stage: the upper pixel of a step, with
       N, NW, E and SE set and the rest clear (or the mirror image), is deleted and takes the
       stage's layer. It needs only the stage's 3x3 window, never deletes two 4-adjacent pixels,
       and never disconnects a step, because both step partners keep A >= 2 (section 4.2).
     - Model tests of runs 2 to 8 in both directions, ``rules`` run (45-degree traces of runs 3
       to 7 between pads and with free ends)
   * - R8
     - A 45-degree trace with a free end reads width 2 whatever its true width, because the
       peel layers meet at its tip. The branch then breaks the width rule falsely.
     - serious
     - Settled in release 1.6 for 0, 45 and 90 degrees. An end pixel whose one neighbour holds a
       larger layer is trimmed in every stage, and the tip that is left, two or three pixels of
       equal layer, is marked by the end marks of the last four stages and left out of the width
       (section 4.2). Ends of runs 3 to 11 read the body's width. Four trimming rules were tried
       before, the third rejected by review (section 11). Ends at 26.6 degrees stay open (J5).
     - Model tests of runs 3 to 11 against traces held by pads, for conductors and for slots,
       pass. The ``free_ends`` case passes on the RTL with 0 mismatches
       (``make check-free-ends``, an own check of sign-off)
   * - R9
     - A stroke that crosses the first or last line of a swath is thinned from that edge, so its
       skeleton stops short of the edge line. The edge bit stays clear, and the cut end counts
       as a free end, so the piece inside the swath is spur- or break-checked. A bare-board band
       between a feature and the swath edge or the line ends is measured as a space.
     - serious
     - Outside pixels count as set neighbours of both classes in the stages and in the wide
       test, and as unset in the junction and endpoint tests (section 4.1). A crossing stroke
       keeps its skeleton up to the border line and sets the edge bit, and a band along the
       border thins away and leaves no branch. The edge bit is unchanged.
     - Model tests of strokes crossing every border and of bands 1 to 13 pixels wide, ``rules``
       run (strokes across the first and last line and the line ends)
   * - R10
     - The mask bit is the OR over a branch, so any branch that runs into a masked pad is exempt
       from the spur and break rules. A short stub leaving a pad, or a broken trace's piece still
       joined to a pad, is never reported.
     - minor
     - A labelled pixel with its mask bit set has endpoint weight 0, and the spur and break rules
       no longer read the mask bit (sections 4.3 and 6.1). The record keeps the mask bit as
       information.
     - Model tests of a stub leaving a pad, a broken trace on a pad and a free end inside a pad,
       ``rules`` run (stub leaving a masked pad, broken trace joined to a pad)
   * - R11
     - Section 7.1 counted branches with pixels in one line, but labels are held per unjoined
       part of a branch, per class, and until the line after the last pixel, so 240 branches can
       need more labels than exist. The record port also takes one update a cycle.
     - minor
     - The bound is stated for branch parts: at most 120 open parts of each class, held from
       their first line through the line after their last, and no run of more than 16 pairs
       with two parts in one pair (section 7.1).
     - ``workload`` run at the bound with no overflow
   * - R12
     - Once strokes keep their skeleton up to the swath border (R9), the workload's two swaths of
       vertical strokes at a 9-pixel pitch hold 113 conductor and 112 space parts on the first
       swath's last line and as many on the second swath's first line. The first swath's parts
       close only after that line, so about 226 parts of a class are open against 126 labels,
       and the ``workload`` and ``backpressure`` runs count label overflow. The bound was stated
       and checked for each swath alone.
     - serious
     - The bound counts the parts of a swath's last line on the next swath's first line as well,
       unless a flush line comes between them (section 7.1). The model counts open parts per
       class as section 7.1 defines them, and the case generator checks the bound across
       boundaries on every case. The workload keeps every second stroke off the lines at the
       boundary, so it runs at 113 parts of a class inside each swath and 112 and 113 across the
       boundary. The graph case gives up two spirals to stay at 119. The graph builder is
       unchanged.
     - Model tests of a part carried into the next swath, a merged part held one line and two
       dense swaths back to back failing the check. ``workload`` and ``backpressure`` runs with
       no overflow, ``overflow`` run at 129 and 128 parts of a class. The flush case is not run
       at the bound

4 Review of the first full pass
===============================

The first full pass (run route-k8-c) was read against the requirements after it reached GDS: the
README, the plan, the run records, the constraints, the flow scripts, the open items and the
layout picture. Nothing was run for the review itself. The findings are listed below, and the last
column names the test or run that covers each one.

.. list-table:: Findings on the first full pass
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - K = 8 gives up two of the 13 SRAMs and the full reduction of 10 and 11 pixel strokes for a
       cell count only 3.6% nearer the estimate. The graph builder (about 24,850 cells) sets the
       size and a stage adds only about 630 cells, so no K from 8 to 12 comes near 31,000.
     - serious
     - K = 10, the planned value. The planned size is corrected to the count measured at K = 10,
       and the specification, the plan and the regenerated cases say so. Nothing is padded or cut.
     - ``rules`` run with strokes of widths 10 and 11 of both classes (passes at K = 10), and the
       placement at K = 10 (run route-k10-c, 37,709 logic cells)
   * - F2
     - The placed channels do not follow the plan's rule of channel height from placed density:
       500 um between the upper SRAM pairs and 138 um between the lower ones, where both pairs'
       read registers, the BIST broadcast and the repair cells overlap. The graph builder, about
       70% of the logic, has no region of its own.
     - serious
     - Every channel and region is sized from the measured cell area of the units placed in it,
       with scan, tree and repair allowance, at the plan's density. The graph builder and
       evaluator get one region that the label and record SRAMs face, near the ``m_axis`` pins.
     - Placed density table of the plan (run route-k10-d, 28% to 52%), sign-off slew and slack
       at the SRAM pins (run route-k10-c, none over)
   * - F3
     - The BIST broadcast and the SRAM enable hold-off are driven from the south band to SRAMs up
       to 1.5 mm away, round the macros. This causes the SRAM input slew misses, the func path
       from the column BIST register to ``A_BIST_DIN`` (-0.136 ns) and the capture path from
       ``scan_en`` to ``A_MEN`` (-0.462 ns).
     - serious
     - Each SRAM gets its own BIST register stage beside its pins (BIST has no latency
       requirement), and each SRAM's hold-off gating stands beside its pins, fed by a buffered
       ``scan_en`` tree.
     - Sign-off slack and slew at the SRAM pins (run route-k10-c: func +0.895 ns, capture
       +1.317 ns, no slew over), ``bist`` run on the RTL and the final netlist
   * - F4
     - A transfer whose address phase falls in the two ``hclk`` cycles after ``hresetn`` rises
       gets a zero-wait OKAY and writes nothing, so a master that starts at once loses its write
       without an error.
     - serious
     - The slave inserts wait states in the data phase of such a transfer until its logic is out
       of reset, then serves it (interface, section 8.1). The residual, an ``hresetn`` asserted again
       within two ``hclk`` cycles of its release while a transfer is held, which left
       ``hreadyout`` low for up to two cycles inside that reset, is removed in release 1.2 (row
       E1 of section 7).
     - ``ahb`` and ``resets`` runs: a write and a read in the first and second cycle after
       ``hresetn`` rises, at the minimum reset length and after a longer one (pass)
   * - F5
     - R7 to R9 (even-width 45-degree staircases never checked, a false width on diagonal free
       ends, strokes cut by the swath edges) are open in the specification and the RTL. A
       45-degree trace is common on a board, so the main checks miss a common shape.
     - serious
     - Each rule is settled in the specification and the model, built, and each expected-failure
       model test becomes a passing one with a bench case. R10 is settled the same way.
     - Rows R7 to R10 of section 3. R7, R9 and R10 are closed, and R8 is closed in release 1.6
       for free ends at 0, 45 and 90 degrees
   * - F6
     - The die of the first pass is 2,647.20 x 1,787.94 um, 1.48 to 1, because only the core was
       made 3:2.
     - minor
     - The die is the 3:2 rectangle, and the core follows from it with its margin.
     - The ``die_area_um2`` goal of sign-off (run route-k10-c: 2,840.64 x 1,893.78 um,
       5,379,547 um², aspect 1.5000)
   * - F7
     - The layout picture draws every routing layer over the cells, so the macros, channels and
       unit regions can't be read at the README's size.
     - minor
     - The picture draws the die, the macros with their names, the cells coloured by unit and
       the supply taps, with routing left out.
     - ``runs/layout.png``
   * - F8
     - The README's cell row says about 31,000 at K = 8, it names a testbench pending list that
       doesn't exist, and the spacing of neighbouring shift edges is 8.90 ns in one place and
       8.45 ns in another.
     - minor
     - Each figure comes from one named run, and the README names only files that exist.
     - README targets table
   * - F9
     - CI was stated at about 25 minutes against the 20 minutes aimed at.
     - minor
     - The sign-off command's checks of the sources run beside the layout steps in CI, within
       the core count.
     - CI run time of the landing. The layout steps alone took 5.5 minutes on 6 cores
   * - F10
     - The clock trees are not built to the sign-off bars: clock-pin slew at most 150 ps at the
       typical corner, and port registers within 3% of the period or 500 ps of their mean.
     - minor
     - The tree builder's targets are set from these bars, and the port registers of ``hclk``
       and of ``test_clk`` in capture are clustered and balanced.
     - Sign-off ``clocks`` check (run route-k10-c: 114.1 ps, 0.204 ns)

5 Review of the revised plan
============================

The plan revised for K = 10 (outline, SRAM arrangement, channels and regions, per-SRAM BIST stage
and hold-off gates, clock trees) was read against the requirements alone, with the kit's abstracts
and Liberty files, by a reviewer with no part in it. The findings are listed below with the verdict
on each. A finding that the sign-off's own definition or a measured run shows to be no failure is
marked as such, and the plan now states the point.

.. list-table:: Revised plan review findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or verdict
     - Covered by
   * - P1
     - The ``m_axis`` output budget of 3.99 ns leaves out the clock insertion delay of about
       3.4 to 3.7 ns that the floorplan implies, so the output paths miss by about 0.55 ns.
     - serious
     - No failure. Port budgets count from the mean clock arrival at the registers, as the
       sign-off command times them, so the insertion delay is outside the budget. The plan now
       says so (section 6).
     - Sign-off ``slack`` on the port paths (run route-k10-c, output setup +2.129 ns at the slow
       corner)
   * - P2
     - The clock-pin slew of 101.5 ps at the typical corner scales to 147 to 156 ps at the slow
       corner, over 150 ps.
     - serious
     - No failure. The bar of 150 ps is judged at the typical corner, and no constraint limits
       clock-path slew at other corners. The tree aims at 150 ps at the slow corner, which keeps
       the typical corner near 100 ps.
     - Sign-off ``clocks`` check (run route-k10-c, 114.1 ps at the typical corner)
   * - P3
     - In capture the SRAM clock pins, 0.8 ns ahead of the mean, end the port path from
       ``scan_en`` through the hold-off, over the 0.5 ns port register bar.
     - serious
     - No failure. The port register bar counts registers, and the SRAM pins are macro pins;
       the spread of the port registers in capture is measured by the sign-off command.
     - Sign-off ``clocks`` check (run route-k10-c, 0.204 ns in capture at the slow corner)
   * - P4
     - With the 5% derate on the unshared clock path, the early SRAM clock offset shrinks to
       about 0.5 ns, and SRAM data and address hold fail by 0.1 to 0.2 ns at the slow corner.
     - minor
     - Hold repair adds delay to the SRAM inputs inside their pin strips. The plan states the
       derated offset (section 6).
     - Sign-off ``slack`` (run route-k10-c, hold +0.091 ns or more in every mode and corner)
   * - P5
     - The plan calls every SRAM setup time negative, but the enables need 0.45 ns (``MEN``),
       0.44 ns (``WEN``) and 0.13 ns (``REN``) at the slow corner, so ``scan_en`` in capture has
       4.49 ns to an SRAM enable, not 5.74 ns.
     - minor
     - Figures corrected in section 6.
     - Sign-off ``slack`` (run route-k10-c, capture setup +1.317 ns)
   * - P6
     - The plan still lets K move within 8 to 12, but at 56% K = 11 needs a 5.67 mm² die and
       K = 12 a 5.99 mm² die, both over the die area goal, and the second column can't hold seven
       SRAMs.
     - minor
     - K is fixed at 10 (section 1), and the plan says that the outline leaves no room for
       K = 11 or 12.
     - Outline of section 4.1 and the ``die_area_um2`` goal
   * - P7
     - The cell area column of the region table gives region capacity at 55% for the east
       regions, not measured areas, so the column does not add up to the cells placed.
     - minor
     - The table gives the cell area placed in each channel and region, measured by the density
       report of the flow, beside the planned capacity.
     - Density table of run route-k10-d in the plan
   * - P8
     - The shift edge spacing of about 9.95 ns is taken from group means. Pin to pin it is 10 ns
       less the latest register of one group and the earliest of the next, about 9.5 ns, and the
       fast corner is not given.
     - minor
     - The plan gives the smallest pin-to-pin spacing of neighbouring groups at both corners, from
       the project's shift edge script on the final layout.
     - ``make check-shift-edges`` (run route-k10-c, 9.553 ns slow, 9.765 ns fast)

6 Review of release 1.0
=======================

Release 1.0 was reviewed from its README, run records, test plan, specification and scripts, and
rebuilt once by ``make signoff`` from a clean checkout, which repeated the figures of run
route-k10-e. The findings concern the mutant survivors and the cases against them. Each is listed
below with its verdict. Findings V6 and V7 came from the cover counts and the case search that
answered V4.

.. list-table:: Release 1.0 review findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or verdict
     - Covered by
   * - V1
     - Survivors 7 and 98 of the merge table were said to need more than 40 entries in use, which
       no case inside the density bound reached. Sixty one-pixel strokes at a 12-pixel pitch that
       stop above a bar give 60 merges in one line well inside the bound.
     - serious
     - That comb makes 60 space merges and no conductor merge, since the space skeletons fork
       above each stroke's end and close under it. With T joins, or turned over, it makes none,
       because junction pixels carry no label. Mutant 7 acts on space entry 58 and mutant 98 on
       space entry 39. The graph case now holds a conductor comb of 60 U-shaped merges, a space
       comb of 60 entries and a space swath that fills 63 entries and frees them while new parts
       start (test plan, section 2.1). A comb that merges on a swath's last line, followed by the
       next swath without a flush line, is not in the bench, because a U shape's bottom on the
       last line thins away against the border.
     - ``graph`` run, model tests of the merge counts, mutant round 4
   * - V2
     - Survivor 26 (an entry made at the line end never ages) leaks one label a merge in the last
       pair. Seven such merges and then a line of 120 open parts of the class must overflow,
       inside the bound.
     - serious
     - The edge cups of the graph case never merged in the last pair, because their arm on the
       last column thins away, so no entry was made at a line end. Hooks now merge in pair 511,
       seven in the conductor class and four in space by the cover count, one of them on space
       entry 45, where mutant 26 acts. The ``bound`` case, 126 parts of each class, follows after a flush line with no
       pixel reset, so a single label left busy shows as a shortage.
     - ``graph`` run with the ``bound`` case, mutant round 4
   * - V3
     - Survivors 2 (label 123 reported free while busy) and 6 (marker test with the west pixel's
       class inverted) were left as beyond the bound with no expected result, but section 7.1
       gives one: a branch that meets no shortage is recorded exactly.
     - serious
     - Correct for 6: the ``overflow`` case holds a swath in which a conductor pixel that met a
       label shortage lies west of the first pixel of a space branch, whose records are checked
       whole. For 2 the premise holds only in part. The label need reaches 126 without a shortage
       only while no label is being freed, and 125 otherwise, which the model now counts. Mutant
       2 as drawn changes no output: the found flag of the free search is the OR of all requests,
       and the stuck input only chooses the group of eight, which is read only when a label is
       found. The ``bound`` case takes all 126 labels and the mutant survives it.
     - ``overflow`` and ``graph`` runs, mutant round 4, the equivalence analysis of mutant 2 in
       run mutants-k10
   * - V4
     - Survivors 95, 101 and 102 need coincidences inside the graph builder that no count showed
       and no search looked for.
     - moderate
     - ``make cover`` builds the bench with a harness bound into the graph builder and prints a
       count for each condition in every run, and ``model/search_cases.py`` searches random
       shapes for them (test plan, section 6.1). Mutant 102 acts on conductor entry 36 and is
       caught by spirals on that entry. Mutant 95 is caught by a searched corner shape. Mutant
       101 needs a closed label released in the first cycle after a line end, which needs more
       than about 512 record operations in one line. The most inside the bound is 321, and its
       count stays 0. The edges of the bound are held by exactly 120 parts of each class on two
       lines and by runs of 13 pairs, as V6 explains.
     - ``make cover``, ``graph`` run with the corner shapes, mutant rounds 4 and 5 (run
       mutants-k10)
   * - V5
     - The test plan, the mutant record, the README and ``signoff/pending`` gave the reasons
       above for the survivors.
     - minor
     - Each reason is corrected from the rounds: a survivor caught is named with its case, and
       one left with what was tried and its cover count (test plan, section 6).
     - Mutant rounds 4 and 5 (run mutants-k10)
   * - V6
     - A run of 14 to 16 consecutive pairs, each holding labelled pixels of two parts, lies
       inside the bound of section 7.1, but it fills the two 8-entry update queues, counts label
       overflow and loses records. The queues hold a run of 13 pairs.
     - serious
     - Fixed in release 1.3 (section 8, row G1): the update queues hold 10 entries a class and
       a single run of 17 pairs. In releases 1.0 to 1.2 the check failed on 14 to 16.
     - ``make check-pair-runs``, ``rules`` run
   * - V7
     - Five mutants of the default draw over all modules (0, 2, 5, 14 and 24) change nothing at
       the ports in zero-delay simulation, so at most 25 of 30 can be caught, against a bar of
       26.
     - minor
     - No test can catch them. The bar stands open with this figure and cause, and the reasons
       are given for each mutant in the test plan (section 6). A third round was not run, since
       the survivors left, these five and mutant 101 of the control draw, were each shown to
       need a port effect that they do not have or a stream beyond what the specification
       checks exactly. Mutant 2 was also compared formally with the unmutated netlist.
     - Mutant rounds 4 and 5, and the comparison of mutant 2 (run mutants-k10)

7 Release 1.2 change
====================

Release 1.2 changes one output of the AHB slave by an ECO on the routed layout of release 1.1.
The fault that it removes and the hazards of the new logic are listed below. Row F4 of section 4
named the fault as a residual of its fix.

.. list-table:: Release 1.2 findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or verdict
     - Covered by
   * - E1
     - ``hresetn`` released, a transfer started in the first or second ``hclk`` cycle after the
       release, and ``hresetn`` asserted again within the next two cycles: ``hreadyout`` stays low
       for up to two cycles inside that reset, because ``early_q`` and ``early_wait_q`` have no
       reset and ``hreadyout`` was ``ready_q`` and not ``early_pending``. An interconnect in reset
       sees the slave not ready, against the interface specification, section 8.1.
     - serious
     - The wait states of an early transfer also need ``hresetn`` high at the pin:
       ``hreadyout`` is ``ready_q`` and not (``early_pending`` and ``hresetn``). No register is
       added, and no register samples the pin. The early registers clear within two cycles of
       the 8-cycle minimum reset, since the master drives IDLE in reset.
     - ``ahb`` run, quick second reset case: fails on the release 1.1 RTL and passes on the
       fixed RTL and on the ECO's final netlist (run eco-k10-a)
   * - E2
     - The change adds a path from the ``hresetn`` pin through gates to ``hreadyout``, with no
       register between them. ``hreadyout`` rises as soon as ``hresetn`` falls, without a clock
       edge.
     - minor
     - This is the behaviour that the protocol asks of a slave in reset. The path is timed under
       the bound of the reset inputs (8.51 ns) less the output budget (4.5 ns), the crossing
       check finds the reset still reaching only its synchronizers, and the timing views carry
       the new arc from ``hresetn`` to ``hreadyout`` (integration notes, section 6).
     - Sign-off checks crossings and slack (run eco-k10-a)
   * - E3
     - ``hresetn`` released while ``early_pending`` is still set by a transfer that the master
       drove during the reset would drop ``hreadyout`` in the middle of a cycle.
     - none
     - The master must drive IDLE while ``hresetn`` is asserted (interface specification,
       section 8.1), and the early registers take a transfer only while the synchronized reset
       is asserted, so they are clear after the first two cycles of any reset. The case needs a
       master that breaks the protocol.
     - Reasoning only

8 Release 1.3 change
====================

Release 1.3 is a new layout of the RTL with deeper update queues and the fix of release 1.2 in
its source, on the floorplan and pins of release 1.2, with spare cells. The change was reviewed as
the plan was, against the requirements and the revised plan only. The findings are listed below.

.. list-table:: Release 1.3 findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or verdict
     - Covered by
   * - G1
     - Row V6: a run of 14 to 16 pairs, each holding skeleton pixels of two parts, overflows the
       8-entry update queues inside the bound of section 7.1 of the specification.
     - serious
     - Fixed. In such a run each class gains one entry every two pairs, so D entries hold a run
       of 2D - 3 pairs (plan, section 2.4). The queues hold 10 entries a class and a run of 17
       pairs, for 152 more registers.
     - ``rules`` run with runs of 13 to 17 pairs, ``make check-pair-runs``
   * - G2
     - Runs of 16 two-part pairs separated by gaps of one to eight pairs stay inside the bound,
       since the bound limits the length of one run and not the two-part pairs of a line. Each
       such pair leaves about one more entry queued, so the queues fill across the runs. In the
       case ``dense_runs_1`` (115 space and 116 conductor parts, pair run 16) the model's queues
       reach 57 entries a class, and the RTL counts label overflow and loses 95 of 237 records.
       Three shapes of the case search with runs of 15 pairs lose 1 to 5 records.
     - serious
     - Open. The record memory has one write port, so the queues drain one entry a cycle
       whatever their depth. The cases need 51 to 58 entries a class. A 16-entry queue in flops
       costs 3,063 cells and 51,756 um² over 8 entries, which the fixed outline cannot take at
       56% +- 2 points, and 58 entries would cost several times that. The fix needs a bound in
       issue cycles over a window in section 7.1, or a record path that takes two operations a
       cycle, and is left to a later release. The specification states the limitation in
       section 7.1. Release 1.4 restates the bound (row H1).
     - ``make check-dense-runs`` (fails), cover counts ``queue_most`` and ``queue_short``
   * - G3
     - The depth was first derived from the run length alone. Streams with no long run also
       fill the queues, because the work is counted in issue cycles: a one-pixel zigzag whose
       valley pairs each end a row and merge (three cycles a pair, 8 parts, no two-part pair)
       needs 11 entries in the model, a 45-degree sawtooth of 16 peaks 12, a run of 13 pairs
       after three merges 11, two runs of 13 pairs at the east end of one line and the west end
       of the next 11, and 38 strokes one pixel wide at a pitch of 3 pixels (pair run 1, 75
       parts) 11, or 16 with 60 strokes.
     - serious
     - Open, with G2, of which these are further cases. On the RTL each of them loses one to
       twelve records with as many overflow events or more. The two runs at the line ends pass
       as drawn and fail 4 pixels nearer the ends, since the model is conservative there by one
       or two entries. The plan now sizes the queues in issue cycles and states that 10 entries
       hold a run of 17 pairs only from empty queues and with no merge, and the specification
       (section 7.1) names the cases that the release does not hold. Release 1.4 restates the
       bound (rows H1 and H3).
     - ``make check-dense-runs`` (test plan, section 2.3)
   * - G4
     - A one-pixel zigzag of 66 peaks (66 parts, pair run 0) makes 65 conductor merges in one
       line, and the merge table holds 64 entries a class. The bound of 120 parts allows up to
       119 merges in a line.
     - serious
     - Open. A sawtooth of 66 peaks whose valleys are three pairs apart keeps the queues at two
       entries, and its 65th merge finds no free table entry on the RTL: one overflow event, the
       branch flagged and not recorded. The table's size is fixed by the requirements at 128
       entries. The fix needs a bound on merges in section 7.1 or a larger table, and is left to
       a later release. The specification states the limitation in section 7.1. Release 1.4
       bounds the merges of three lines at 64 a class (row H1).
     - ``make check-dense-runs``, case ``dense_runs_sawtooth_66`` (test plan, section 2.3)
   * - G5
     - Spare gates whose inputs are tied and whose outputs are open could be removed as dead
       logic by repair steps, or shift the routed figures.
     - minor
     - Each spare is marked as not to be touched, and the final layout is checked for every
       spare of the plan (spare list). They draw no switching power, and equivalence ignores
       logic that drives no output.
     - Spare list check, DRC, LVS and equivalence of the release run
   * - G6
     - The spares serve no function of the block, against the rule that every cell serves the
       function, and two stages share each channel, so a cluster centre per stage was not
       defined.
     - minor
     - The plan (section 4.6) gives their purpose, the fix of a later logic fault in the metal
       layers alone, and their cost, 0.08% of the core. A stage's cluster is centred at the
       median of its own cells.
     - Spare list of the release run
   * - G7
     - Row V7 said that the five survivors of the default draw change nothing at the ports.
       Compared formally with the RTL at the ports, mutant 24 (the status receiver captures on
       the acknowledge) is found different at ``hrdata``: a ``BIST_STATUS`` read in the cycle
       after a status snapshot arrives returns the previous snapshot, because the copy is taken
       one ``hclk`` later.
     - minor
     - Open. The later copy stays within the status age that section 8.4 of the specification
       allows, so a test written from the specification cannot tell the two apart. Catching it
       needs an exact status latency in the specification. Mutant 2 is proved equal at the
       ports, mutant 5 differs only at an SRAM's BIST write pin while BIST is off, and mutants
       0 and 14 are undecided and stand by reasoning (test plan, section 6.2). Release 1.4 states
       the exact status age, which catches mutant 24 (row H4).
     - Port comparison of the survivors (run mutant-proofs-k10)

9 Release 1.4 change
====================

Release 1.4 restates the density bound of the specification as the work that the record path
and the merge tables hold, and checks every dense case against it. The RTL and the layout are
those of release 1.3. The change was reviewed against the requirements and the plan only, and
the findings are listed below.

.. list-table:: Release 1.4 findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or verdict
     - Covered by
   * - H1
     - Rows G2 to G4: the bound of section 7.1 (120 open parts of each class and runs of at
       most 16 two-part pairs) does not describe what the block holds. The record memory has
       one write port and the merge table 64 entries a class, both fixed by the requirements,
       and the cases found need up to 58 queue entries a class or 65 table entries.
     - serious
     - Fixed in the specification. Section 7.1 states three terms that a source can evaluate
       from the image: labels in use (126 a class), a work term that bounds each queue's
       entries from the record operations of every window of cycles, and the merges of three
       lines (64 a class). The derivation is in the plan (section 2.4). Every case of G2 to G4
       stays in the bench and is beyond the bound, by work margins of -1 to -78 and a merges
       margin of -1, and the bench checks what section 7.1 says beyond it.
     - ``make check-dense-runs`` (17 cases), ``make check-bound``, the model test of the bound
   * - H2
     - The 120-part limit keeps 6 labels, enough for 5 labels being freed in a line where parts
       start. A line with 120 open parts and 10 labels being freed needs 130 labels in the
       model's count.
     - serious
     - Fixed. The parts term counts the open parts, the labels being freed and one more while
       any is, against 126. The RTL held one such stream without overflow, since freed labels
       return early in the line, and the term keeps to the model's count.
     - ``dense_runs_parts_at`` (126 held) and ``dense_runs_parts_beyond`` (127, counted)
   * - H3
     - Row G3 and the test plan said that the model is conservative at the line ends. The real
       cause of the difference is the flush: the last K+1 lines of a stream wait for the flush
       lines, 64 idle cycles for the first and one for each later line, and the queues drain
       in them. The checker without them put ``dense_runs_line_ends`` one entry beyond while
       the RTL held it whole.
     - minor
     - Fixed. The bound counts the idle cycles of a stream's end, and no others. The case is
       inside at work margin 0 and held exactly. Streamed as two swaths back to back it is one
       entry beyond, and loses exactly the two branches that the model names.
     - ``dense_runs_line_ends`` and ``dense_runs_line_ends_4``, the model test of the flush
   * - H4
     - Row G7: mutant 24 survives because section 8.4 allowed a status age of 32 ``pix_clk``
       plus 4 ``hclk`` cycles, far above what the handshake gives.
     - minor
     - Fixed in the specification and the bench. The age is at most 8 ``hclk`` cycles plus
       twice the whole ``hclk`` cycles next above 3 ``pix_clk`` cycles, 14 cycles (140 ns) at
       the nominal clocks (plan, section 3.2). The status age case of the ``ahb`` run reads
       ``STATUS`` every ``hclk`` cycle over 128 phases of the two clocks. The bound takes the
       crossing delays as zero and holds while the request and acknowledge crossings together
       stay under 4.47 ns. The two crossings are bounded by name, the request at 1.8 ns and the
       acknowledge at 2.0 ns, in func mode, the only mode where they are timed as crossings,
       which the layout's repairs also time. In the test modes both ends run on ``test_clk``
       and are timed by its period. The sign-off of release 1.5 gives +1.108 ns and +1.003 ns of
       slack on them at the slow corner, 1.69 ns of the 4.47 ns together (plan, section 3.2).
     - ``ahb`` run, the late status copy under ``[[fault]]`` in the sign-off configuration, and
       the timing of the two bounds in release run route-k10-l
   * - H5
     - The routed repair's hold margin of 0.2 ns was not tied to a measurement, and 7,639 hold
       buffers stand in the channels that the requirements name as a risk.
     - minor
     - Analysed, flow unchanged. Three quarters of the buffers serve the scan data pins of the
       chains. The repair's slack differs from the sign-off's by +0.008 ns on average and at
       most +0.159 ns at the fast corner on register and SRAM pins, which supports a routed
       margin of about 0.17 ns. Port paths do not correlate: the repair's constraints time the
       data ports on the functional clocks only. Release 1.5 derives the margin and repairs
       in every mode (rows I1 to I4).
     - Run hold-triage-k10-g
   * - H6
     - The bench's check that a graph case lies inside the density bound still counts 240 open
       parts, while the parts term allows up to 126 labels a class. A kept search case with 126
       conductor parts carries the generator's flag for a case above 240 parts although the
       checker puts it inside.
     - minor
     - Fixed in the bench. The generators write the parts term of each class into
       ``meta.hex``, the case check holds it to the model, and the ``workload`` and ``graph``
       runs fail a case inside the bound whose term exceeds 126 labels in a class, or that
       gives no term (test plan, section 2.1). Streamed as an inside graph case,
       ``dense_runs_parts_beyond`` fails with ``170.2 ns  ERROR  graph: parts term 127 of the
       conductor class is beyond the bound of 126 labels``, and the graph case with no term
       with ``170.2 ns  ERROR  graph: meta.hex gives no parts term``.
     - ``workload`` and ``graph`` runs, ``search_boundary_16``, sign-off bench run
       ``build/signoff/bench``
   * - H7
     - The restated bound is safe but not exact. Two searched streams beyond it were held on the
       RTL without overflow (the closes candidate of seed 1, parts margin -2, and 110 strokes that
       end beside 9 that start, parts margin -1), and streams rich in folds get a queue bound
       above the simulated entries.
     - minor
     - Accepted. The parts term counts a label being freed as busy for its whole line, where the
       RTL returns it early, and the queue bound takes the worst order of folds. The bound keeps
       to the model's conservative side, so the block holds every stream inside it, and a stream
       beyond it may still be held.
     - Bound search (test plan, section 6.1), the model test of the bound

10 Release 1.5 change
=====================

Release 1.5 keeps the RTL, bench and frame of release 1.4 and changes the clock tree, the scan
chain order, the timing repairs and their margins, to recover the area and power of the hold
buffers. The change was reviewed against the requirements, the plan and the measurements of runs
hold-measure-k10-h and hold-triage-k10-g, and the findings are listed below.

.. list-table:: Release 1.5 findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or verdict
     - Covered by
   * - I1
     - On one clock leaf, a chain neighbour's scan data pin has 0.207 ns of hold slack without a
       buffer at the fast corner (clock to output 0.162 ns, scan data hold time -0.095 ns, less
       the 0.05 ns uncertainty). The routed repair's margin of 0.2 ns therefore padded nearly
       every scan data pin, and 5,711 buffers served them.
     - minor
     - The routed margin is derived from the correlation of the repair with sign-off (plan,
       section 4.7): 0.08 ns for the block. The scan data pins then take no buffer on one leaf.
     - Runs hold-measure-k10-h and route-k10-k, ``make hold-triage``
   * - I2
     - Chains stitched by location before the tree put 5,655 of 9,682 neighbours on different
       leaves, where the skew reaches +0.207 ns and the slack without a buffer falls to
       -0.028 ns.
     - minor
     - After the tree each chain keeps its registers, first and last, and follows its leaves and
       their branches, which keeps 8,106 neighbours on one leaf and lengthens the chains' path
       from 300 to 352 mm. Chain balance and the shift edges are unchanged.
     - Chain and shift checks of the release run
   * - I3
     - Stage 7's SRAM took the worst repair optimism, +0.16 ns: the SRAM branch ended on leaf
       nets of up to 700 um, whose resistance the router's extraction and sign-off's read 725
       and 1,306 ohm.
     - minor
     - Each SRAM has a leaf buffer at its four clock pins, so the last nets are 20 to 40 um. The
       SRAM pins now read within the register pins' figure (+0.068 ns at most).
     - Run route-k10-j, ``make hold-triage``
   * - I4
     - The repairs timed the merged layout constraints, which time the data ports on the
       functional clocks only, so port hold in the test modes was left to the margin.
     - minor
     - From the tree on, every repair times the three modes' own constraints at both corners.
     - Runs route-k10-k and route-k10-l, ``make hold-triage``
   * - I5
     - The router's timer does not mark the SRAMs as macros, so the clock pins of the SRAMs
       counted as registers when the constraints chose the reference of each port budget. In
       shift mode that made the tester inputs 0.35 ns early, and their hold buffers took
       0.76 ns of functional setup from ``m_axis_tready``.
     - serious
     - While the repair scenes read the constraints, an instance of a block master counts as a
       macro and only the mode's fast scene is listed. In shift mode the repair still takes the
       fabric reset synchronizer as reference where sign-off takes the pixel one, 0.09 ns apart,
       which pads the tester inputs by up to 0.1 ns more than needed. The routed repair read the
       constraints before the router's extraction reached the timer, which it does only through
       a parasitics file. The repair scenes now write and read the routed wires back before the
       constraints, so every mode's reference is sign-off's, 0.013 ns apart by extraction, and
       the hold buffer on ``m_axis_tready`` is gone. Closed.
     - Runs route-k10-i, route-k10-j and route-k10-l; route-k10-m (shift reference
       ``u_pix_reset_sync`` in the repair's log, functional setup +0.906 ns)
   * - I6
     - Repaired to zero setup slack in the modes' own constraints, the functional paths from
       ``m_axis_tready`` came out at +0.48 ns, against +1.0 ns in release 1.4.
     - minor
     - The repair after the tree aims at +1.1 ns on placement wires.
     - Run route-k10-k
   * - I7
     - A delay cell at the end of the SRAM branch overshot its target, so the SRAMs were
       clocked 0.107 ns late against their 0.8 ns offset, which the read paths pay in setup.
     - minor
     - A delay cell may overshoot by a quarter of its delay, and a buffer closes the rest.
     - Clock branch lines of the release run's log

11 Free-end rule
================

Row R8 of section 3 asked for a rule by which a free 45-degree end reads the body's width. The
tip of such an end holds two or three skeleton pixels of one layer before the next larger layer,
so the trimming of section 4.2 of the *Aralia-SRC interface specification*, which removes an end
pixel only below its neighbour, stops there. Three rules were tried in the reference model, each
with one added bit per pixel in the spare bit of the stage word (the *rise* bit, set on a pixel
beside a larger layer), and an end pixel trimmed also when its one neighbour is level and rises.

.. table:: Rules tried for free 45-degree ends (reference model, K = 10)

   =========================================  ==================================================
   Rise bit                                   Outcome
   =========================================  ==================================================
   Set beside a larger layer only             Runs 3 to 11 read the body's width except run 8
                                              (three pixels of layer 3 at the lower tip)
   Also passed on from a level rising pixel,  Runs 3 to 11 read the body's width, but the rise
   in every stage                             climbs any run of one layer within the stages
                                              left: stubs leaving a trace 8 wide by 2 to 9
                                              pixels are shortened or removed, necks of up to
                                              7 lines at a free end are hidden, and run 12
                                              loses an endpoint
   Passed on from a level rising pixel in     Runs 3 to 11 read the body's width, necks of 8
   odd stages only (two pixels at most)       lines or more read the neck's width; reviewed
                                              below and rejected
   As the third, but a tip pixel stays alive  Runs 2 to 11 read the body's width as conductors
   with a code above every layer (up to four  and as slots, with lengths and endpoints
   a free end) and is left out of the width   unchanged, so J2, J3 and J7 do not arise; J1 and
                                              J4 still fail, and a hook one pixel wide reads
                                              width 2; tried in the model only, not reviewed
   No trimming change; the last four stages   Runs 3 to 11 read the body's width as conductors
   mark each free end and the pixels within   and as slots, with every branch, length and
   three steps of it, and marked pixels are   endpoint count unchanged; necks of 8 lines read
   left out of the width (end marks)          the neck's width; reviewed below and adopted
   =========================================  ==================================================

The third rule, with its specification text, worked example and neck statement, was given to a
reviewer with the requirements, the specification and the reference model only. The findings are listed below. They
were all reproduced in the model. The rule was not adopted, and the RTL stayed that of release
1.5. The fourth rule answered the faults that came from removing pixels, but not those of J1
and J4: in a stroke two pixels wide the layer depends on which subiteration peeled it, so a
corner or a pixel beside an early deletion reads one layer above the stroke and looks like the
body of a tip. A rule that tells a tip from a short narrow arm needs the length of the larger
layer beyond the tip, which a 3x3 window with one spare bit a pixel does not give. The model tests
of section 3 kept free 45-degree ends of conductors and of slots as strict expected failures, and
the cases of J1 to J4 became model tests that any later rule must pass.

.. list-table:: Free-end trimming findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or verdict
     - Covered by
   * - J1
     - An L-shaped fragment two pixels thick (arms of 2 by 5 and 6 by 2 pixels) reads width 3 and
       length 4 under the rule, against width 2 and length 7 without trimming, so a width limit
       of 3 reports nothing. Its corner holds a larger layer than its arms, so the arms are taken
       for a tip. A slot of the same shape in copper behaves alike.
     - serious
     - Rule rejected. A skeleton tip and a short narrow arm cannot be told apart in a 3x3 window
       from layers alone.
     - Model test ``test_thick_l_fragment_reads_its_arm_width`` (fails on the rule, passes on the
       specification's rule)
   * - J2
     - A speck one pixel wide (``001``, ``101``, ``111``) reads width 6 and length 1, against width
       1 and length 5. A late trim leaves a pixel that the thinning term deletes, which takes the
       stage number as its layer, and its neighbours copy that layer.
     - serious
     - Rule rejected. Any later rule must keep the layer of a pixel deleted only because a
       neighbour was trimmed.
     - Model test ``test_speck_reads_its_width``
   * - J3
     - A stub 3 wide leaving a masked pad and capped by a T-bar ends with 0 endpoints, because the
       pixels left after trimming are tagged wide, so no spur record can arrive. A stub 8 wide
       ending in two 45-degree arms gives no record at all.
     - serious
     - Rule rejected. The specification's statement that ends held by a junction are unchanged
       did not hold.
     - Model test ``test_capped_stub_from_a_pad_keeps_its_free_ends``
   * - J4
     - A trace 7 wide tapering to 1 pixel over 8 to 10 lines, the usual shape of an over-etched
       end, reads 6 and 4, against 3 under the specification's rule, so a width limit of 4
       reports nothing. The rise climbs every layer step of a taper, one step a stage.
     - serious
     - Rule rejected. A later rule must stop at a fixed distance from the free end, not at a
       run of one layer. The end marks stop at four pixels, but the taper of 10 lines still
       reads 5 under them (listed below the end-mark findings).
     - Model test ``test_taper_at_a_free_end_is_reported``, a strict expected failure under the
       end marks
   * - J5
     - Free ends of 26.6-degree traces (2 columns a line) of runs 14 to 20 read one to three
       below the body under the rule and under the specification's rule.
     - minor
     - The angles that a rule covers must be stated. Open: the end marks of release 1.6 state
       theirs (0, 45 and 90 degrees), and 26.6-degree ends read up to four below the body.
     - None yet
   * - J6
     - The statement that a stub leaving a wider trace by fewer than five pixels can be trimmed
       is wrong by one, and a stub 3 wide by 5 reads 4, neither its width nor the trace's.
     - minor
     - Text withdrawn with the rule.
     - None
   * - J7
     - A free 45-degree end loses up to 6 pixels of length against no trimming (run 10: 39 to
       33), and a piece of 45-degree trace up to half its length, so a break limit taken from
       the drawing flags pieces that are long enough.
     - minor
     - Text withdrawn with the rule. Any later rule must state the length change it makes.
     - None

The fifth rule leaves the tip in place and changes only which pixels set the width. The spare bit
of the stage word becomes an end mark, set in stage K-3 on each free end and spread one pixel a
stage through pixels that are no branch points, and the classifier gives a marked pixel a width
code above every layer (section 4.2 and 4.3 of the *Aralia-SRC interface specification*). Because
no pixel is removed, J2, J3, J6 and J7 cannot arise. It is a fixed distance from the free end, as
J4 asked, so it climbs no layer steps. The rule, with its specification text, worked example, angle
and neck statements, was given to a reviewer with the requirements, the specification and the
reference model only. The findings are listed below. They were reproduced in the model, the rule
was changed for K1 and K2 and its text for K3 and K4, and the changed rule was adopted.

.. list-table:: End-mark findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or verdict
     - Covering test
   * - K1
     - A branch whose pixels are all marked read its smallest marked layer held at 14-K, so a
       piece of trace 9 by 13, stubs of 3 and 4 pixels off a trace 9 wide and specks of 6 by 6
       and 7 by 7 read width 5 (3 at K = 12) and broke a width limit of 6 falsely.
     - serious
     - Fixed. Code 15 reads width 15, which breaks no width limit (section 6.1). Such a branch
       lies within four pixels of a free end everywhere, and the spur and break rules check it.
     - Model test ``test_wide_piece_marked_everywhere_breaks_no_width_limit`` at K = 10 and 12
   * - K2
     - Ends that last a stage or two while a region is still being thinned seeded marks on
       branches with no free end: a blob 13 by 12 with a cut corner and a nick gave two false
       width records at a limit of 6, and the space around a thin hook one.
     - serious
     - Fixed. Only stage K-3 seeds marks, and later stages only spread them. Runs 3 to 11 and
       the neck statement still hold.
     - Model test ``test_ends_of_a_region_being_thinned_mark_nothing``
   * - K3
     - At the bend of an L two pixels thick, a mark takes the corner pixel and the pixel after
       it in one step, so the foot's end marks five pixels, not four.
     - minor
     - Text corrected in section 4.2.
     - Model test ``test_end_of_a_bend_two_pixels_thick_marks_one_pixel_more``
   * - K4
     - A trace 11 wide tapering over 10 lines at a free end marks only two pixels, because its
       end appears after stage K-3, so the taper is read at its third pixel, not its fifth.
     - minor
     - Text corrected to "at the fifth skeleton pixel from its end or nearer". Nearer reads
       narrower, so it hides nothing.
     - None
   * - K5
     - A 45-degree trace of run 10 that leaves the swath through column 1,023 reads width 2,
       with and without marks, against 6 for its body, so a width limit of 3 or more reports it
       falsely. The end is held by the border, which the rule must leave unchanged.
     - serious
     - Open. Not caused by the end marks, and not part of row R8. An end at the side border is
       not a free end, so the rule does not apply to it.
     - Model test ``test_diagonal_leaving_through_the_side_border_reads_its_body``, a strict
       expected failure

Two weaknesses of the adopted rule were known before the review and stay. A taper or a neck
shorter than 8 lines at a free end is not measured: the taper of J4 (7 to 1 pixel over 10 lines)
reads 5, against 3 without marks, so its model test ``test_taper_at_a_free_end_is_reported`` is
now a strict expected failure, and the same taper over 14 lines or more is reported. A stub
shorter than 8 lines that leaves a pad or a wide trace is such a neck: its marked pixels leave
the width to the pixels where it widens into the pad, so a stub 3 wide and 4 lines long reads 8.
The spur rule, not the width rule, is the check for such stubs. Stubs of 8 lines read their width
(model test ``test_stub_of_neck_length_reads_its_width``). J5 stays open: 26.6-degree ends keep
tips longer than the marks.

12 Release 1.6 change
=====================

Release 1.6 brings the end marks of section 11 into the RTL and builds the layout again from
synthesis, in the frame and on the recipe of release 1.5. The first build of the new netlist (run
route-k10-n, build n1) showed the faults below, and three more builds led to the layout of the
release (run route-k10-o).

.. list-table:: Release 1.6 findings
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix or verdict
     - Covered by
   * - L1
     - The BIST compare path into ``g_check[4].u_checker.fail_q`` read +0.768 ns of functional
       setup at sign-off and +1.332 ns at the router's extraction, above the routed repair's aim,
       so the repair left it. A ``sg13g2_nand2b_1`` drove 224 fF at 2.1 ns of slew, where
       sign-off's 1.12 times capacitance reads as 0.56 ns of delay.
     - serious
     - The repairs after the tree and after global routing hold data slews to 1 ns (plan,
       section 4.7). Functional setup is +0.950 ns, set by ``m_axis_tready`` again.
     - Runs route-k10-n and route-k10-o
   * - L2
     - The register trees of the new netlist came out 0.23 ns shorter than in release 1.5, so the
       bare SRAM branch led them by 0.767 ns, under the 0.80 ns that the SRAM pins' hold needs,
       and 892 hold buffers served SRAM pins (429 in release 1.5).
     - serious
     - Where the offset falls short, the register trees of ``pix_clk`` are delayed, and those of
       ``hclk`` by as much (plan, section 4.5). The SRAM pins take 497 buffers, and the block 797.
     - ``make hold-triage`` on runs route-k10-n and route-k10-o
   * - L3
     - The 1 ns slew limit, held from placement on, came with register trees 0.9 ns longer and
       over 2,000 hold buffers. Held on routed wires alone, the router's slew repair left two nets
       at 2.75 ns, over the cells' limit, and rebuilt the ``scan_en`` tree, so capture setup fell
       to +0.750 ns.
     - serious
     - The limit stands only in the repairs after the tree and after global routing.
     - Run route-k10-n, builds n2 and n3
   * - L4
     - In the test modes, where ``test_clk`` drives both sides, the gated trees of the register
       file clock the receiving registers of the configuration crossing (``u_csr.send_q`` to
       ``u_csr.shadow``) and of the status copy (``u_csr.snapshot_q`` to ``u_csr.copy_q``) after
       the sending ones, by 0.12 ns and 0.16 ns at the fast corner on run route-k10-q, which
       costs 134 and 232 hold buffers. In release 1.6 the configuration crossing took 142, which
       were put down to the delay cells of the ``hclk`` branch. The branch of buffers alone of
       release 1.7 did not spare them.
     - minor
     - Open. The block meets the limit of 1,000 hold buffers with 871. Balancing the gated trees
       of the register file across the two clocks for the test modes was not tried.
     - ``make hold-triage`` and a timing of the final layout in capture mode at the fast corner,
       run route-k10-q

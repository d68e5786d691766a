..
   ----------------------------------------------------------------------------
   interface.rst : ports, formats, registers and behaviour
   ----------------------------------------------------------------------------

==========================================
Aralia-SRC skeleton rule checker interface
==========================================

1 Function
==========

Aralia-SRC takes one camera's binarized pixel stream, thins conductors and spaces to one-pixel
skeletons that keep their local half-width, labels the skeleton branches while lines stream in, and
checks every closed branch against per-class width, spur and break limits. Each branch that breaks
a rule leaves as one 64-bit violation record on an AXI4-Stream master. Limits, counters and memory
BIST are reached over an AHB-Lite slave on the fabric clock.

The number of thinning stages is the parameter K (8 to 12). Every figure below that depends on K is
given in terms of K. The built design uses K = 10 unless the README states otherwise.

2 Ports
=======

The ports are listed below with their clock. Every output is driven from a register, and every
input is registered within a few gates of its pin.

.. table:: Ports

   =================  ===  =====  ============  ============================================
   Port               Dir  Width  Clock         Function
   =================  ===  =====  ============  ============================================
   ``pix_clk``        in   1                    pixel clock, 117.5 MHz
   ``pix_rst_n``      in   1      async         pixel-domain reset, active low
   ``s_axis_tdata``   in   8      ``pix_clk``   two pixels, see section 3
   ``s_axis_tvalid``  in   1      ``pix_clk``   beat valid
   ``s_axis_tready``  out  1      ``pix_clk``   beat accepted when valid and ready are high
   ``s_axis_tlast``   in   1      ``pix_clk``   last beat of a line
   ``s_axis_tuser``   in   2      ``pix_clk``   bit 0 first beat of a swath, bit 1 last beat
   ``m_axis_tdata``   out  64     ``pix_clk``   violation record, see section 6
   ``m_axis_tvalid``  out  1      ``pix_clk``   record valid
   ``m_axis_tready``  in   1      ``pix_clk``   record taken when valid and ready are high
   ``hclk``           in   1                    fabric clock, 100 MHz
   ``hresetn``        in   1      async         fabric-domain reset, active low
   ``hsel``           in   1      ``hclk``      AHB-Lite slave select
   ``haddr``          in   12     ``hclk``      byte address
   ``htrans``         in   2      ``hclk``      transfer type
   ``hwrite``         in   1      ``hclk``      write when high
   ``hsize``          in   3      ``hclk``      transfer size
   ``hwdata``         in   32     ``hclk``      write data
   ``hready``         in   1      ``hclk``      bus ready
   ``hrdata``         out  32     ``hclk``      read data
   ``hreadyout``      out  1      ``hclk``      slave ready
   ``hresp``          out  1      ``hclk``      0 OKAY, 1 ERROR
   ``irq``            out  1      ``hclk``      interrupt, active high, level
   ``test_clk``       in   1                    test clock, 100 MHz
   ``test_mode``      in   1      static        1 in scan shift and capture
   ``scan_en``        in   1      ``test_clk``  scan shift enable
   ``scan_in``        in   8      shift clocks  scan chain inputs
   ``scan_out``       out  8      shift clocks  scan chain outputs
   =================  ===  =====  ============  ============================================

In functional use ``test_mode`` and ``scan_en`` are held low. ``pix_clk`` and ``hclk`` are
asynchronous to each other.

3 Pixel input
=============

3.1 Beat format
---------------

A line holds 1,024 pixels, sent as 512 beats of two pixels. Pixel 0 of a beat is the even
(left) column. Each pixel is a conductor bit (1 for copper, 0 for bare board) and a reference-mask
bit (1 inside a pad or plane of the reference). The beat format is given below.

.. table:: ``s_axis_tdata`` bits

   ======  =========================================
   Bits    Content
   ======  =========================================
   0       pixel 0 conductor
   1       pixel 0 mask
   2       pixel 1 conductor
   3       pixel 1 mask
   7:4     ignored
   ======  =========================================

``s_axis_tlast`` is high on beat 511 of every line. ``s_axis_tuser[0]`` is high on beat 0 of the
first line of a swath, and ``s_axis_tuser[1]`` on beat 511 of the last line of a swath. A swath
holds 16 to 65,535 lines.

Beat positions are counted by the block. The count advances on each beat of an open swath and
stays at 0 while no swath is open, so that the next first-beat mark opens a swath after a reset
or a stray beat. A first-beat mark is taken only on beat 0 and a last-beat mark only on beat 511
of the block's own count, and a mark on any other beat sets the sticky ``FRAME_ERROR`` status bit
and is ignored. A ``s_axis_tlast`` that is missing on beat 511 or present on another beat also sets
``FRAME_ERROR``, and the block keeps its own count. A beat that arrives while no swath is open,
and does not carry ``s_axis_tuser[0]``, is accepted, discarded and also sets ``FRAME_ERROR``.
A first-beat mark while a swath is open ends that swath after its last complete line, which is
then the swath's last line, and starts a new one. A swath that a first-beat mark ends before its
16th line also sets ``FRAME_ERROR``.

3.2 Acceptance
--------------

``s_axis_tready`` is high whenever the block can take a beat. It is low:

- while ``pix_rst_n`` is asserted, and after its release until the fresh configuration copy of
  section 8.3 is complete in the pixel-side shadow bank,
- while memory BIST runs (section 9),
- while a flush line is in progress (section 5.2), which lasts at most 512 cycles.

With ``s_axis_tvalid`` held high the block accepts one beat every cycle, so a line takes 512
cycles and a swath boundary costs no cycle. ``line_cycles`` (mean cycles per accepted line, with
``s_axis_tvalid`` held high, across a swath boundary) is at most 520.

4 Processing
============

4.1 Pixel state
---------------

Inside the pipeline each pixel carries a class (1 conductor, 0 space), its mask bit, an alive bit,
a 4-bit peel layer and an end mark (section 4.2). At the input every pixel is alive with layer 0
and unmarked. Pixels outside the line
(columns -1 and 1,024), rows above the first line of a swath, rows of another swath and flush rows
are *outside*. An outside pixel is never alive, belongs to no class and has layer 0.

For a pixel p, its eight neighbours are named P2 (north), P3 (north-east), P4 (east), P5
(south-east), P6 (south), P7 (south-west), P8 (west) and P9 (north-west). In the thinning rule
(section 4.2) a neighbour counts as *set* when it is alive and of the class of p, or when it is
outside, so a stroke that crosses the swath border is never peeled from the border. In the
classifier's junction and endpoint tests (section 4.3) an outside neighbour is not set. B(p) is the
number of set neighbours, and A(p) is the number of unset-to-set transitions in the cyclic sequence
P2, P3, ..., P9, P2.

4.2 Thinning stages
-------------------

Stage k (k = 1 to K) reads the image left by stage k-1 and writes a new one. All pixels of a stage
are decided together from the previous image, with set taken as in the thinning rule. An alive
pixel p is *deletable* by stage k when either of these holds:

- thinning: 2 <= B(p) <= 6, A(p) = 1, and for odd k P2 * P4 * P6 = 0 and P4 * P6 * P8 = 0, for
  even k P2 * P4 * P8 = 0 and P2 * P6 * P8 = 0,
- staircase: P2 * P9 * P4 * P5 * (1 - P3) * (1 - P6) * (1 - P7) * (1 - P8) = 1, or
  P2 * P3 * P8 * P7 * (1 - P9) * (1 - P4) * (1 - P5) * (1 - P6) = 1.

The staircase term is the upper pixel of each step of a 45-degree run two pixels thick, which the
thinning term never deletes because A(p) = 2. Deleting it leaves one 8-connected pixel per step.
Both terms apply in every stage and to both classes.

A deletable pixel is no longer alive and takes layer k. An alive pixel p that is not deletable is
*trimmed* when B(p) = 1 and its one set neighbour holds a larger layer than p in the image stage k
reads. A trimmed pixel is no longer alive and keeps its layer. Trimming removes, one pixel a stage,
the thin tip that a skeleton leaves in an acute corner of a stroke. An alive pixel that is neither
deletable nor trimmed takes the largest of its own layer and the layers of its neighbours that are
of its class, inside the swath, and deletable in the previous stage. A pixel that was already not
alive keeps its layer. Both classes are thinned in the same stage, each against the alive pixels of
its own class.

**End marks.** The last four stages (k = K-3 to K) also mark the pixels near each free end, so that
the tip of a free end does not set the width of its branch (section 4.3). In these stages a pixel
that stays alive, being neither deletable nor trimmed, is marked when, in the image the stage
reads, it was marked, or B(p) <= 3, A(p) <= 2 and a neighbour of its class is marked. In stage K-3
alone, such a pixel is also marked when its mask bit is clear and B(p) <= 1 (a free end). B and A
are counted as in the thinning rule. A pixel that is not alive is unmarked. In stages 1 to K-4 no
pixel is marked.

Marks change no alive bit and no layer, so every stage's image, every branch, its length and its
endpoint weights are those of the same stages without marks. A mark spreads one pixel a stage and
never through a branch point (B(p) >= 4 or A(p) >= 3), so a free end that is present in the image
read by stage K-3 marks itself and the next three pixels of its branch, and one pixel more where a
step takes both the corner pixel of a bend two pixels thick and the pixel after it. Ends that
appear in a later stage mark nothing, because many of them last only a stage or two in a region
that is still being thinned. A masked end pixel is no seed, and a stroke cut by the swath border
has no end there, because the border counts as set: the pixels of an end held by a pad, a
junction, a wide region or the border are not marked from that end.

Worked example, K = 10: the lower end of a 45-degree trace of run 10 (ten pixels a line, one column
to the right a line). Alive skeleton pixels show their width code in hexadecimal (section 4.3),
other pixels of the trace show as dots. The end pixel and the three pixels before it are marked,
with layers 3, 3, 4 and 4, codes e, e, f and f, and the branch reads the width of its body, 6. With
the layers alone it would read 4.

.. code-block:: text

       ..5....
        ...5....
         ....5....
          .....5....
           ....5ff...
            ......ee..
             ..........

Square ends of traces at 0 and 90 degrees read the width of their body. At K = 10 to 12 so do free
45-degree ends of runs 3 to 11, of conductors and of spaces such as slot ends. At K = 8 free
45-degree ends of runs 8 to 11 read 4, and at K = 9 those of runs 10 and 11 read 5. Ends at other
angles are not covered: a 26.6-degree end (two columns a line) keeps a tip longer than four pixels
and reads up to four below its body (design review, section 11). A trace that narrows toward a free
end for 8 lines or more reads the width of the neck, for necks and bodies of 2 to 11 pixels at 0, 90
and 45 degrees. A neck or taper shorter than that, within the last four skeleton pixels of the end,
is not measured: a taper is read at the fifth skeleton pixel from its end or nearer.

A stroke or space that runs along the swath border, close enough for K stages to reach the border
from its inner side, thins away entirely, because the border counts as set. It leaves no branch and is not checked, which is the
intent for a band of bare board between a feature and the border.

4.3 Classifier
--------------

The classifier reads the image left by stage K and applies the layer rule of section 4.2 once more
to every alive pixel, without deleting, so that deletions of stage K reach the pixels beside them.
The *width* of an alive pixel is then its layer plus one. K stages reduce strokes up to K+1 pixels
wide to one pixel. The *width code* of a pixel is its layer when it is unmarked, and
K+1+min(layer, 14-K) when it is marked (section 4.2): 11 to 14 for layers 0 to 3 and 15 for layer 4
or more at K = 10. Codes above K sort above every layer, so the smallest code of a branch is its
smallest unmarked layer, or, when every pixel is marked, its smallest marked layer, with 15 standing
for 14-K or more.

An alive pixel is *wide* when it is deletable by stage K+1 (section 4.2, trimming excluded), or
when it lies in any 2x2 block of four alive pixels of its class inside the swath. Wide pixels are
regions too wide to reduce. They get no label and are not checked themselves.

An alive pixel that is not wide is a *skeleton* pixel. A skeleton pixel p is a *junction* when
A(p) >= 3 or B(p) >= 4, and is otherwise *labelled*. Neighbours are counted here as in section 4.1,
so wide neighbours count as set and outside neighbours do not. A labelled pixel with B(p) = 1 and
its mask bit clear is an endpoint of weight 1, and one with B(p) = 0 and its mask bit clear is an
isolated pixel of endpoint weight 2. Other labelled pixels have weight 0, so a free end inside a pad
or plane of the reference is no free end.

4.4 Branches and records
------------------------

A *branch* is a set of labelled pixels of one class, inside one swath, that is connected through
8-neighbour adjacency between labelled pixels of that class. Junction and wide pixels belong to no
branch, so every arm that meets a junction or a wide region is a branch of its own, ended there.

Each branch has one record with these fields.

.. table:: Branch record fields

   =========  ====  ============================================================================
   Field      Bits  Content
   =========  ====  ============================================================================
   min_layer  4     smallest width code of its pixels (section 4.3)
   length     12    number of its pixels, held at 4,095 when larger
   endpoints  2     sum of its pixels' endpoint weights, held at 3 when larger
   class      1     1 conductor, 0 space
   mask       1     any pixel has its mask bit set (reported only, no rule uses it)
   edge       1     any pixel is in column 0 or 1,023, or in the first or last line of the swath
   overflow   1     the branch met a label shortage (section 7.1)
   column     10    column of its last pixel in raster order
   =========  ====  ============================================================================

A branch is *closed* when the line after the last line holding one of its pixels has been
processed (for the last line of a swath, the first flush or next-swath row). The record then goes
to the rule evaluator with the swath number and the line of its last pixel.

5 Pipeline and timing
=====================

5.1 Latency
-----------

Each of the K stages and the classifier delays the stream by one line and a few cycles. A branch is
closed one line after its last line, and its record is evaluated and written to the violation FIFO
within the following line. With lines streaming and ``m_axis_tready`` high, a violation record
leaves within K+3 line times of 520 cycles, counted from the last beat of the line that holds the
branch's last pixel. This also holds for the last lines of a swath that flush lines close (section
5.2).

5.2 Swath boundaries and flushing
---------------------------------

A new swath pushes the previous one out of the pipeline with no gap, because rows of another swath
are background to every stage. When ``s_axis_tvalid`` has been low for more than 64 consecutive cycles after the last beat of a
swath (``s_axis_tuser[1]``), the block inserts background flush lines, K+2 in all, to close the
swath's last branches. Flush lines follow each other with one idle cycle between them. A flush line is never cut short. If the first beat of a new swath arrives
during a flush line, it waits until that line ends, and no further flush line starts. A stream whose
swaths follow each other with gaps of at most 64 cycles never waits for a flush.

5.3 Configuration banks
-----------------------

The rule evaluator holds two banks of limits. At the first beat of a swath, the bank of that swath's
parity (swath number modulo 2) is loaded from the shadow bank, and every record of the swath is
evaluated with that bank. A bank is loaded again only two swaths later. Because a swath holds at
least 16 lines, more than K+3, every record of the earlier swath of that parity has been evaluated
by then.

6 Rules and violation records
=============================

6.1 Rules
---------

The limits of each class (conductor and space) are a minimum width, a minimum spur length and a
minimum break length. For the space class the minimum width is the minimum space. A closed record of
class c is checked against the limits of c in its swath's bank:

- **width**: the branch's width is below the minimum width. The width is min_layer + 1 when
  min_layer is K or less, min_layer - K from K+1 to 14, and 15 when min_layer is 15. A branch whose
  pixels are all marked, with layers of 14-K or more, thus reads width 15 and breaks no width
  limit: every pixel of it lies near a free end, eight pixels or fewer in each bench case, and the
  spur and break rules check it,
- **spur**: endpoints is 1, edge is clear, and length is below the minimum spur length,
- **break**: endpoints is 2 or 3, edge is clear, and length is below the minimum break length.

A spur is an arm with one free end that meets a junction, a wide region or the reference mask at its
other end. A break is a fragment with two free ends, such as a piece of a broken trace or an
isolated speck. A stub leaving a pad and a piece of a broken trace still joined to a pad are
therefore spurs. A record
with its overflow bit set is not checked. A limit of zero disables its rule. Each record that breaks
at least one rule is written to the violation FIFO as one violation record.

6.2 Violation record
--------------------

The 64-bit violation record on ``m_axis_tdata`` has this format.

.. table:: Violation record

   =======  ==============================================================
   Bits     Content
   =======  ==============================================================
   9:0      column of the branch's last pixel
   25:10    line of the branch's last pixel, counted from 0 in its swath
   33:26    swath number, counted from 0 after ``pix_rst_n``, modulo 256
   45:34    length
   49:46    width (section 6.1)
   51:50    endpoints
   52       class
   53       mask
   54       edge
   55       0
   56       width rule broken
   57       spur rule broken
   58       break rule broken
   63:59    0
   =======  ==============================================================

The order of records is free: the bench and software treat the records of one swath as a set.

7 Capacity
==========

7.1 Density bound and label overflow
------------------------------------

Labels are held by branch parts. A part is a set of labelled pixels already joined in the raster
scan, so a U-shaped branch holds two parts until the line where they meet. A part is open from the
line of its first pixel through the line after its last, and a part merged into another is held for
one further line. The line after the last line of a swath is the next swath's first line, or a
flush line (section 5.2). The parts of a swath's last line are therefore still open while the first
line of a swath that follows without a flush line is labelled, and they count on that line too.

Each class has 126 labels and 64 merge-table entries, and each class's record updates wait in a
queue of 10 entries ahead of a record memory that takes one operation a cycle for both classes.
The block checks without overflow every stream that meets the three terms below, counted on the
labelled pixels (section 4.3) and across swath boundaries as above. The terms take one pair a
cycle, with lines and swaths back to back, and count only the idle cycles of a stream's end. When
the source pauses for more than 64 cycles after the last swath and sends no beat until the flush
lines are done, the last K+1 lines of that swath are labelled as the flush lines enter, the first
after 64 idle cycles and each later one after the idle cycle between two flush lines (section
5.2). Every other idle cycle, such as those after each line or those of a source that stalls, only
eases the terms. The derivation is in the architecture (section 2.4).

The work term is counted in groups and operations. A *group* is the labelled pixels of one class
in one pair. A group *extends* the row of its class when its left pixel is labelled and the pixel
west of it, in the same line, holds a label of that class. A row ends in the first pair that does
not extend it, or at the next line, and its end is one operation. The west side of a group is the
pixel above its left column and, when its left pixel is labelled, the pixels west and north-west of
that pixel. Its east side is the pixel above its right column and, when its right pixel is
labelled, the pixel north-east of that pixel. A group whose two sides hold labels of two different
parts of its class merges them, which is a fold of two operations. A group needs one queue entry
when it does not extend a row, and one more when both sides hold a label of its class and the
pixels above its two columns are not both labelled. The terms and their limits are given in the
table below.

.. table:: Terms of the density bound, limits per class

   ======  ==================================================================================  =====
   Term    Count                                                                               Limit
   ======  ==================================================================================  =====
   parts   at each line where a part of the class starts, its open parts, plus the labels        126
           being freed in that line (parts whose last line was two lines before, and parts
           merged two lines before), plus 1 while any is being freed
   work    at each group, the bound B of its class's queued entries from the operations of       10
           the stream (architecture, section 2.4), plus 1 while the class's row is open from
           the previous pair, plus the entries that the group needs
   merges  the merges of a line and of the two lines before it                                    64
   ======  ==================================================================================  =====

The work term also requires the closed records of each line to fit in the cycles of that line in
which no operation is queued, since closed records are read only then. Where both
classes push alike and no fold is reserved, as in a run of pairs that each hold labelled pixels of
two parts, B is half the backlog W of queued operations, rounded down, or half of W + 1 for the
space class. A group that starts a row in each class beside an open row is then held while W stays
within 16 operations, so a run of 17 such pairs from empty queues is held and one of 18 is not.
The model's checker of the bound (``model/density_bound.py``) evaluates the three terms on a
stream and gives the margin of each.

For board designers the terms read as follows. Parallel strokes one pixel wide across a whole line
are held at a mean pitch of 9 pixels or coarser, which the parts term sets (113 strokes, margin 13,
while 127 strokes at a pitch of 8 are one label beyond, by the command of the table below). The work
term holds such a line from a pitch of 4 pixels, so the parts term binds. Finer pitches are held
over a stretch that starts with the queues empty, from a first stroke in any column, as the table
below gives.

.. table:: Longest stretch of strokes one pixel wide held, by pitch
   (``python3 model/density_bound.py --strokes``, commit a6f1d5b)

   =======  ===============  ==============  =============
   Pitch    Strokes held     Width (pixels)  Next stroke
   =======  ===============  ==============  =============
   2        18               35              beyond work
   3        35               103             beyond work
   4 to 7   126              501 to 876      beyond parts
   8        116              921             line end
   =======  ===============  ==============  =============

At a pitch of 2 pixels the 18 strokes are a run of 17 pairs. A stretch that follows another closely
shares its work. After a run of 16 such pairs, a second run 12 pairs further is held up to 12 pairs
and not at 13 (cases ``dense_runs_work_at`` and ``dense_runs_work_beyond``). Where strokes cross
from one swath into the next without a flush line, the last line of the one and the first line of
the other share the parts term, which they meet together at a mean pitch of 17 pixels or coarser
(63 strokes at a pitch of 16 reach 126 labels exactly, by the same command). A source that pauses for more than 64
cycles after the last beat of a swath starts a flush line, which closes the swath's parts before
the next swath begins, so each of the two swaths is then bounded alone.

Beyond the bound the graph builder can run out of free labels, merge-table entries or record-update
queue space. Each such shortage adds one to ``LABEL_OVERFLOW`` and sets the overflow bit of the
branches concerned, which are then not checked and leave no violation record. A branch none of
whose pixels got a label leaves no record either, and only the counter shows it. A branch that
meets no shortage is recorded exactly as section 4.4 says.

7.2 Violation FIFO
------------------

Violation records wait in a 16-entry FIFO. When the FIFO is full as a new violation record arrives, even if a record leaves in that cycle, the
new record is dropped,
``DROPPED`` counts it, and the FIFO keeps its content. ``m_axis_tvalid`` is high whenever the FIFO
holds a record.

8 Registers
===========

8.1 Access
----------

The registers are 32 bits wide at word addresses. Only word transfers (``hsize`` = 2) at aligned
addresses are served. Any other size, and a word transfer at an unaligned address, gets a two-cycle ERROR
response and changes nothing. IDLE and BUSY transfers get a zero-wait OKAY response. An access
to an unused address reads zero and ignores writes, with an OKAY response. Out of reset the slave
has no wait states (``hreadyout`` is high except in the first cycle of an ERROR response). While
``hresetn`` is asserted, ``hreadyout`` is high and ``hresp`` is OKAY, and the master must drive
IDLE transfers. This holds from the moment ``hresetn`` falls, also when it falls again while a
transfer is held by the wait states described next, because ``hresetn`` at the pin ends those
wait states without a clock edge. The slave's logic leaves reset two ``hclk`` cycles after ``hresetn`` rises, when
its reset synchronizer releases. A transfer whose address phase falls in those two cycles is held
with wait states: ``hreadyout`` is low in its data phase until the slave is out of reset, and the
transfer is then served as any other, with its read data or its write and an OKAY or ERROR
response. A master may therefore start a transfer in the first cycle after ``hresetn`` rises.

The register map is given below. Bits not named, and the write-only registers ``COMMIT`` and
``BIST_CONTROL``, read zero.

.. table:: Register map

   ======  ================  ======  ===========  ==================================================
   Offset  Name              Access  Reset        Bits
   ======  ================  ======  ===========  ==================================================
   0x000   ``ID``            RO      0x5352_01KK  31:16 0x5352, 15:8 version 1, 7:0 K
   0x004   ``CONTROL``       RW      0            0 IRQ enable for drops, 1 for label overflow, 2
                                                  for BIST done, 3 for configuration loaded
   0x008   ``IRQ_STATUS``    RW1C    0            same bits as ``CONTROL``, set on the event
   0x00C   ``STATUS``        RO      see 8.4      0 commit busy, 1 pixel domain in reset, 2 swath
                                                  open, 3 frame error (sticky)
   0x010   ``COND_WIDTH``    RW      0            3:0 conductor minimum width
   0x014   ``COND_SPUR``     RW      0            11:0 conductor minimum spur length
   0x018   ``COND_BREAK``    RW      0            11:0 conductor minimum break length
   0x020   ``SPACE_WIDTH``   RW      0            3:0 minimum space
   0x024   ``SPACE_SPUR``    RW      0            11:0 space minimum spur length
   0x028   ``SPACE_BREAK``   RW      0            11:0 space minimum break length
   0x030   ``COMMIT``        WO      0            0 write 1 to send the limits to the pixel domain
   0x040   ``RECORDS``       RO      0            15:0 violation records written to the FIFO, 31:16
                                                  dropped (section 7.2)
   0x044   ``BRANCHES``      RO      0            15:0 branches closed, 31:16 label overflow events
   0x048   ``SWATH``         RO      0            7:0 current swath number, 31:16 lines accepted in
                                                  it
   0x050   ``BIST_CONTROL``  WO      0            0 write 1 to request memory BIST
   0x054   ``BIST_STATUS``   RO      0x10         0 busy, 1 done, 2 pass, 3 refused, 4 not run,
                                                  31:16 failing SRAM map (bit 16 + n for SRAM n)
   ======  ================  ======  ===========  ==================================================

The counters ``RECORDS``, ``BRANCHES`` and the line count of ``SWATH`` hold at 65,535. They are
cleared only by ``pix_rst_n``. SRAM n is stage n+1's memory for n below K, then the classifier's
(n = K), the label memory (K+1) and the record memory (K+2).

8.2 Limits and commit
---------------------

Limit writes go to staging registers in the fabric domain. A write of 1 to ``COMMIT`` copies the
staging registers into send registers and requests a transfer to the pixel domain. The pixel side
captures the send registers into its shadow bank and acknowledges, whether or not
pixels are flowing. ``STATUS.commit busy`` is high from the ``COMMIT`` write until the acknowledge
has returned. It is also high while the fresh copy after a pixel reset (section 8.3) is in flight.
A swath uses the shadow bank as it stands at its first beat (section 5.3).

The send registers have no reset and change only between transfers. The pixel side ignores
configuration requests while ``hresetn`` is asserted and until the fabric side has been out of
reset for two ``pix_clk`` cycles (section 10), so that it never takes a request that a fabric reset
cuts short. A reset of either domain during a transfer therefore never presents a torn or reset
value to the pixel side.

8.3 Fresh copy after a pixel reset
----------------------------------

After ``pix_rst_n`` the shadow and both banks hold zeros. The pixel side then requests a fresh copy,
and the fabric side answers as if ``COMMIT`` had been written. ``s_axis_tready`` stays low until the
copy is complete, so the first swath after a pixel reset always uses the limits in the staging
registers. If ``hresetn`` is also asserted, the copy follows its release and carries the reset
values.

8.4 Status transfer
-------------------

The pixel side sends a snapshot of its counters and status bits by the same kind of handshake, again
as soon as the previous one is acknowledged, whether the pipeline is busy or idle. All fields of one
snapshot are taken in the same cycle, so the status registers read together are consistent. A read
returns the last snapshot to arrive. Its age runs from the ``pix_clk`` edge at which the snapshot
is taken, which holds the fields as they stood before that edge, to the ``hclk`` edge at which the
master samples ``hrdata``. The age is at most 8 ``hclk`` cycles plus twice n ``hclk`` cycles, where
n is the smallest whole number of ``hclk`` cycles longer than 3 ``pix_clk`` cycles. At the nominal
clocks n is 3, so a read is at most 14 ``hclk`` cycles (140 ns) old. For any ratio of the clocks
the age is at most 6 ``pix_clk`` cycles plus 10 ``hclk`` cycles. These figures take the delays
between the domains as zero. In the block the request's delay into the fabric side's first
synchronizer stage adds once to the age. That delay is at most 1.8 ns and the acknowledge's delay
into the pixel side's first stage at most 2.0 ns, setup time included, so together they stay under
the 4.47 ns that keeps n at 3. At the nominal clocks a read is therefore at most 140 ns plus 1.8 ns
old.

The bound covers one transfer and the start of the next. The request reaches the fabric side's
synchronizer within one ``hclk`` cycle, passes its two stages, and the copy is loaded at the third
``hclk`` edge, where the acknowledge rises. The pixel side lowers the request at the third
``pix_clk`` edge after that, and the fabric side sees the fall within n cycles of the acknowledge's
rise and lowers the acknowledge two cycles later. The pixel side takes the next snapshot at the
third ``pix_clk`` edge after the fall, which the fabric side sees within n cycles of the
acknowledge's fall and loads two cycles later. The last read of the old copy is sampled one cycle after that load, because
``hrdata`` is registered at the end of the address phase. This gives 3 + (n + 2) + (n + 2) + 1
cycles. At the nominal clocks a snapshot is taken every 10 to 12 ``pix_clk`` cycles.
``FRAME_ERROR`` and the line count of ``SWATH`` change at the ``pix_clk`` edge after the one that
accepts the beat that sets them.

After ``hresetn`` the pixel-domain registers read their reset values until the first snapshot
arrives, within 16 fabric clock cycles. That snapshot is taken by the pixel side after the
release, because the status sender is held in reset with the fabric side (section 10). Until it
arrives, ``STATUS`` bits 2 and 3 read 0, and bit 1 can read 1 for two cycles after the slave leaves
reset. While the pixel domain is in reset, ``STATUS`` bit 1 is high, bits 2 and 3 read 0, and
``RECORDS``, ``BRANCHES`` and ``SWATH`` read zero and ``BIST_STATUS`` reads 0x10 (not run). Bit 1
changes at the same ``hclk`` edge as the fields of the last snapshot take their reset values, so it
never reads 1 together with bit 2 or 3. ``IRQ_STATUS`` bits are set when a
snapshot shows the drop count or the label overflow count increased, when BIST ends, and when a configuration transfer is acknowledged, whether it was started by ``COMMIT`` or
by the fresh copy after a pixel reset. The first snapshot after ``hresetn`` is compared with the
reset values, so it sets bits 0 and 1 where drops or label overflow events were counted before
the reset, and each later one is compared with the one before. ``irq`` is high while any ``IRQ_STATUS`` bit and its
``CONTROL`` enable are both set.

9 Memory BIST
=============

A write of 1 to ``BIST_CONTROL`` requests a March C- test of every SRAM through the macros' BIST
ports, all SRAMs together. The request is accepted only while no swath is open, every flush line is done, the input has been
quiet for 64 cycles and no branch is left in the graph builder. Otherwise it is refused and
``BIST_STATUS.refused`` is set. After ``pix_rst_n`` the input counts as quiet. A request written
while the pixel domain is in reset, or whose transfer a pixel reset cuts short, is kept and sent
once the reset has ended, and is then accepted or refused. When accepted,
``s_axis_tready`` goes low, both ports of every SRAM stay idle for at least one cycle before the
BIST enable rises and after it falls, and
``BIST_STATUS.busy`` is high until the end. At the end, ``done`` is set, ``pass`` tells whether
every SRAM passed, and bits 31:16 mark the failing SRAMs. ``not run`` (bit 4) is set by
``pix_rst_n`` and cleared when a BIST completes, so a BIST cut short by ``pix_rst_n`` reads back as
not run. ``done``, ``pass`` and the failing map keep the last result until the next BIST starts.
``refused`` is cleared when a BIST is accepted. While a request is being checked, for at most 4
cycles, ``s_axis_tready`` is low. The BIST enables are held off while ``test_mode`` is high. BIST overwrites the SRAM
contents, which no later result depends on.

10 Resets
=========

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own
domain. Either reset may be asserted alone. Each must be held low for at least 8 cycles of the
slower of ``pix_clk`` and ``hclk`` (80 ns at the nominal clocks), with both clocks running, so that the other domain sees it
and every handshake between the domains returns to idle. The receiving side of each handshake
between the domains is held in reset while the sending domain is in reset and until two of its own
clock cycles after the sending domain's synchronizer releases, so that a request that a reset cuts
short is never taken. The pixel side's status sender is also held with the fabric side.

The effect of each reset is given below.

.. table:: Reset effects

   ==============  ========================================================================
   Reset           Effect
   ==============  ========================================================================
   ``pix_rst_n``   Clears the pixel pipeline, open branches, violation FIFO, counters, BIST
                   state, swath number, shadow and both limit banks. ``s_axis_tready`` and
                   ``m_axis_tvalid`` are low while it is asserted. The SRAMs keep their
                   contents, which are never read before being written in the current
                   swath. After release a fresh configuration copy is taken (section 8.3).
                   Fabric-domain registers are not changed, and AHB reads of pixel-domain
                   state follow section 8.4.
   ``hresetn``     Clears the AHB slave, the staging limit registers, ``CONTROL`` and
                   ``IRQ_STATUS``, and any transfer in flight. The pixel domain keeps its
                   shadow, banks, counters and any swath in progress, and pixels keep
                   flowing. A commit in flight is either completed with the values written
                   before the reset or not done at all.
   ==============  ========================================================================

11 Test modes
=============

In scan shift (``test_mode`` 1, ``scan_en`` 1) every register shifts on its group's phase of
``test_clk``: four groups, each gated on every fourth ``test_clk`` cycle, group g at 10 g ns in each
40 ns period. In capture (``test_mode`` 1, ``scan_en`` 0) every group clock follows ``test_clk``.
In both test modes ``pix_clk`` and ``hclk`` are replaced by ``test_clk``, the reset synchronizers
are bypassed, SRAM enables are held off while ``scan_en`` is high, and BIST enables are held off.

12 Requests that meet
=====================

The outcome wherever two requests can meet on one address or resource is given below.

.. table:: Contention outcomes

   ===================================================  ============================================
   Case                                                 Outcome
   ===================================================  ============================================
   Limit write or ``COMMIT`` while a swath runs         Staged, sent at once, used from the next
                                                        swath's first beat
   ``COMMIT`` while a commit is busy                    Remembered once; sent with the staging
                                                        values when the busy transfer is
                                                        acknowledged
   Copy completes in the cycle of a swath's first beat  The swath uses the previous shadow; the new
                                                        copy is used from the next swath
   BIST request during traffic                          Refused, ``BIST_STATUS.refused`` set,
                                                        input stalled for at most 4 cycles
   BIST request while BIST runs                         Ignored
   BIST request while the pixel domain is in reset      Kept, sent when the reset has ended, then
                                                        accepted or refused
   FIFO full with a new violation record                New record dropped and counted, FIFO
                                                        unchanged
   Two record updates to one label in a cycle           Both applied; min, sum and OR are order-free
   Merge and close in the same cycle                    Cannot occur: a branch that merges has
                                                        continued in that line, so it closes later
                                                        with the merged fields
   Counter read while it counts                         Returns the last snapshot (section 8.4)
   ``IRQ_STATUS`` clear in the cycle of a new event     The event wins and the bit stays set
   Swath first-beat mark during a flush line            Beat waits for the flush line to end
                                                        (section 5.2)
   ===================================================  ============================================

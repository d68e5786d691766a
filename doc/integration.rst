..
   ----------------------------------------------------------------------------
   integration.rst : datasheet of the block for chip integration
   ----------------------------------------------------------------------------

==================================
Aralia-SRC chip integration notes
==================================

1 Block
=======

Aralia-SRC is a hard block in IHP SG13G2, placed four times on the chip, once for each line-scan
camera. Each copy takes the pixel stream of its camera's binarizer on its west edge and sends
violation records to the DMA from its east edge. Control and test enter from the south, and the
supply enters from the chip's TopMetal2 straps at ten taps on the north and south edges. The
function, formats and registers are given in the *Aralia-SRC skeleton rule checker interface*.

The block is built at K = 10 with 13 SRAMs. This is release 1.7, built by run route-k10-q, the
release run of ``make signoff`` from a clean checkout of commit dfdef2e. Its RTL carries the mends
of the pixel input, the handshakes between the clocks, the status transfer and the BIST request
listed below, and its layout is new from synthesis in the outline, pins and macro placement of
release 1.2. For the integrator the changes are the following.

- Beats outside a swath leave the beat count at 0, so after a pixel reset in mid-line or a stray
  beat the next first-beat mark opens a swath (interface specification, section 3.1).
- A first-beat mark that ends a swath of fewer than 16 lines sets ``FRAME_ERROR``, and the line
  before that mark is the swath's last line for the edge flag (interface specification, sections
  3.1 and 4.4).
- A BIST request written while the pixel domain is in reset is kept and sent once that reset has
  ended, and is then accepted or refused (interface specification, section 9).
- The receiving side of each handshake between the clocks is held in reset while the other domain
  is in reset and for two of its own cycles after, so ``hresetn`` alone can no longer load a reset
  or torn limit set into the pixel domain (interface specification, sections 8.2 and 10).
- The first status snapshot after ``hresetn`` is taken after the release and arrives within 16
  ``hclk`` cycles. It sets ``IRQ_STATUS`` bits 0 and 1 where drops or label overflow events were
  counted before the reset (interface specification, section 8.4). Software that clears
  ``IRQ_STATUS`` just after ``hresetn`` can see these bits set once by that snapshot.
- ``STATUS`` bit 1 (pixel domain in reset) changes at the same ``hclk`` edge as the status copy,
  so it never reads 1 together with bit 2 or 3 (interface specification, section 8.4).
- The pins, pin shapes, pin order, die and core are those of release 1.2, and the frozen check
  passed 4 of 4. The hand-off views are built again from the new layout.
- The functional setup slack is +0.883 ns, against +0.950 ns in release 1.6, and the capture setup
  slack +0.769 ns against +1.906 ns (section 11). The hold buffers are 871 against 797 and the
  placed cells 53,701 against 54,140. Functional power is 158.0 mW against 158.1 mW and shift
  power 25.7 mW against 25.0 mW (section 9).
- The SRAM branch of the clock tree leads the registers by at least 1.05 ns, 1.165 ns on this run,
  and the ``hclk`` registers are delayed with buffers alone to 0.2 ns ahead of the ``pix_clk``
  registers (section 5).
- The chains hold 9,816 registers against 9,805, in new orders, and the two chains of group 3 are
  now 1,236 long (section 7.2). Patterns must come from the chain definition of release 1.7.
- The status crossings take 0.72 ns and 0.97 ns of their 1.8 ns and 2.0 ns bounds, setup
  included, 1.68 ns of the 4.47 ns of section 8.4 of the interface specification.

Release 1.6 (run route-k10-o, commit ddbf740, record 7aca41b) stays buildable from its commit and
remains the signed-off layout of the earlier views.

The outline is that of run route-k10-e and unchanged. The supply current, clock arrivals and
BIST result by SRAM (sections 4, 5 and 8) were measured on the layout of run route-k10-q. The cost
of the views (section 10) was measured on run route-k10-e, the layout of releases 1.0 and 1.1, and
was not measured again. Figures taken from the specification hold at every K.

The block is signed off by run route-k10-q. Its sign-off, ``make signoff`` from commit dfdef2e
with the record committed at e1fc42d, gave SIGNOFF PASS with 31 checks passed, and the
release variant on the same build at commit e1fc42d gave SIGNOFF PASS with 32
passed. The project's own checks passed on that build. The exit criteria are given in section 11.

2 Outline and origin
====================

The outline is a 3:2 rectangle, wider than tall, whose core holds the cells and SRAMs at 56.8%
utilization. Its origin is the lower left (south-west) corner of the die, at (0, 0), and every
view describes the block in R0. The outline of run route-k10-e is given below. Its die area of
5,379,547 um² lies within the die area goal of the sign-off limits, 5,400,000 um².

.. table:: Outline, run route-k10-e

   ======  ======================================  ====================
   Item    Corners (um)                            Size (um)
   ======  ======================================  ====================
   Die     (0, 0) to (2840.64, 1893.78)            2,840.64 x 1,893.78
   Core    (30.24, 30.24) to (2810.40, 1863.54)    2,780.16 x 1,833.30
   ======  ======================================  ====================

The core is inset 30.24 um on every side, and the block has no supply ring. The chip may not route
over the block on Metal1 to Metal5. On TopMetal1 and TopMetal2 the chip may route between the
block's grid stripes, and the LEF abstract closes only the stripes there, each grown by the
layer's spacing.

3 Pins and supply taps
======================

Every output is driven from a register and every input lands in a register within a few gates.
Each signal pin is a 0.2 um wide shape at the die edge on Metal2 (south) or Metal3 (west and east).
A budget is the time that the chip takes outside the block, from the mean clock arrival at the
block's registers, on input and on output alike. Timing assumes an ``sg13g2_buf_4`` driving every
input and 10 fF on every output. ``test_mode`` is static, and the resets are asynchronous.

.. include:: integration_pins.inc

The generated tables are refreshed from the final DEF with ``make pin-table RUN=NAME``.

4 Supply
========

The block's only supply pins are the ten TopMetal2 taps of section 3, five VDD and five VSS, each
10 x 10 um at the die edge. VDD and VSS alternate along each edge, and each tap sits on the end of
one of the block's TopMetal1 stripes, joined to it by a via. The block's grid has Metal1 rails
along the cell rows, TopMetal1 and TopMetal2 stripes 10 um wide at a pitch of 75.6 um for each
net, and Metal5 stripes over the SRAMs, which join their Metal4 supply pins.

The supply currents below follow from the sign-off power of each workload at the typical corner
(1.2 V), at 1.25 times that power as the specification counts it, shared evenly over the five
taps of a net. The power is that of the sign-off of run route-k10-q, functional from its whole
run and shift from its run of power and IR with the shift workload.

.. table:: Supply current, run route-k10-q

   ==========  ==========  ===================  ==========================
   Workload    Power (mW)  Current a net (mA)   Mean current a tap (mA)
   ==========  ==========  ===================  ==========================
   functional  157.95      164.5 at 1.25 times  32.9
   shift       25.71       26.8 at 1.25 times   5.4
   ==========  ==========  ===================  ==========================

5 Clocks
========

The block takes three clocks, listed below with their sources.

.. table:: Clock inputs

   ============  ===================  =========================================================
   Clock         Frequency            Source and use
   ============  ===================  =========================================================
   ``pix_clk``   117.5 MHz (8.51 ns)  the chip's pixel clock, shared with the abutted binarizer;
                                      pixel pipeline and SRAMs
   ``hclk``      100 MHz (10 ns)      the chip's fabric clock; AHB-Lite slave and registers
   ``test_clk``  100 MHz (10 ns)      the tester; every register in the test modes
   ============  ===================  =========================================================

``pix_clk`` and ``hclk`` are asynchronous to each other, and the block carries its own crossings
between them. The setup uncertainty is 0.26 ns and the hold uncertainty 50 ps. Timing is signed
off at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C) with 5% OCV. Each
clock has its own tree inside the block, with an early branch to the SRAM clock pins that ends on
a leaf buffer at each SRAM's clock pins. The SRAM branch leads the mean register by at least
1.05 ns. Where the register trees come out too short for that, the register trees of ``pix_clk``
start behind a buffer, with delay cells if needed. The ``hclk`` registers are delayed with buffers
alone to 0.2 ns ahead of the ``pix_clk`` registers, so that the crossings between the two clocks
keep their hold in the test modes, where ``test_clk`` drives both. On run route-k10-q, at the slow
corner on placement wires, the ``pix_clk`` registers arrive at 3.007 ns behind one buffer and the
SRAM clock pins at 1.842 ns, 1.165 ns ahead. The ``hclk`` registers arrive at 2.771 ns, against
2.807 ns aimed at and 2.092 ns without their delay. In functional use ``test_clk`` reaches only
the shift phase counter, which is held clear while ``scan_en`` is low, so ``test_clk`` may stop.

The insertion delays of the tree in functional mode are given below. They are the late arrivals
at the clock pins, with the 5% derate of the constraints, timed on the final DEF of run
route-k10-q with sign-off's extraction at each corner, one corner in a session of its own. The
registers are grouped by the shift group of their chain, whichever clock reaches them in
functional mode. ``make clock-arrivals`` repeats the measurement. The Liberty models carry these
delays in their arcs, so the chip's tree needs no allowance beyond the models.

.. table:: Clock arrival at the block's sinks, func mode, run route-k10-q

   ==========================  =========================  =========================
   Sinks                       Slow, mean (min to max)    Fast, mean (min to max)
   ==========================  =========================  =========================
   SRAM clock pins (26)        2.07 (1.92 to 2.27) ns     0.98 (0.91 to 1.10) ns
   Registers, group 0 (2,482)  3.34 ns                    1.47 ns
   Registers, group 1 (2,431)  3.28 ns                    1.39 ns
   Registers, group 2 (2,431)  3.25 ns                    1.36 ns
   Registers, group 3 (2,472)  3.13 ns                    1.31 ns
   ==========================  =========================  =========================

With sign-off's extraction the SRAM clock pins lead the mean register by 1.18 ns at the slow
corner. Group 3, which holds the 554 registers of ``u_csr`` and with them those on ``hclk``,
reads earlier. Its earliest register is at 2.14 ns slow and 0.91 ns fast.

6 Resets
========

``pix_rst_n`` resets the pixel domain and ``hresetn`` the fabric domain. Both are active low,
asserted asynchronously and released through a two-stage synchronizer inside the block, so the
chip may release them at any time. The rules are listed below.

- Each reset must be held low for at least 8 cycles of the slower of ``pix_clk`` and ``hclk``
  (80 ns at the nominal clocks), with both clocks running.
- Either reset may be asserted alone. The effect of each on the other domain is given in the
  *Aralia-SRC skeleton rule checker interface*, section 10.
- While ``pix_rst_n`` is asserted, ``s_axis_tready`` and ``m_axis_tvalid`` are low. After its
  release ``s_axis_tready`` stays low until the fresh configuration copy is complete.
- While ``hresetn`` is asserted, ``hreadyout`` is high and ``hresp`` is OKAY, from the moment
  ``hresetn`` falls (release 1.2; release 1.1 could hold it low for up to two cycles of an
  ``hresetn`` asserted again while an early transfer was held). A transfer may start
  in the first cycle after ``hresetn`` rises. One whose address phase falls in the first two
  ``hclk`` cycles after the release is held with wait states until the slave leaves reset.
- In the test modes each reset port drives its reset tree directly, past its synchronizer. The
  tester must hold both resets high during shift and capture.

7 Test
======

7.1 Modes
---------

The block has the three modes listed below. ``test_mode`` is static within a test.

.. table:: Test modes

   ==============  =============  ===========  ==============================================
   Mode            ``test_mode``  ``scan_en``  Clocking
   ==============  =============  ===========  ==============================================
   functional      0              0            ``pix_clk`` and ``hclk``
   scan shift      1              1            ``test_clk`` at 100 MHz, group g on its
                                               rising edge at 10g ns of each 40 ns period
   scan capture    1              0            ``test_clk`` at 100 MHz, every group
   ==============  =============  ===========  ==============================================

In both test modes ``pix_clk`` and ``hclk`` are replaced by ``test_clk`` inside the block. SRAM
enables are held off while ``scan_en`` is high, and memory BIST is held off while ``test_mode`` is
high.

7.2 Shift groups and chains
---------------------------

The chip's tester supply cannot take every flop switching on one edge, so the registers are split
into four shift groups, each gated on its own phase of ``test_clk``. Group g shifts on every fourth
``test_clk`` cycle, at 10g ns in each 40 ns period, so each group shifts at 25 MHz and the groups'
edges are 10 ns apart. Eight chains are stitched, two in each group. The chains of run
route-k10-q, release 1.7, are listed below.

.. table:: Scan chains, run route-k10-q

   =====  ===========================  ===========================  =====  ==========  ========
   Chain  Input                        Output                       Group  Shift edge  Length
   =====  ===========================  ===========================  =====  ==========  ========
   0      ``scan_in[0]``               ``scan_out[0]``              0      0 ns        1,241
   1      ``scan_in[1]``               ``scan_out[1]``              0      0 ns        1,241
   2      ``scan_in[2]``               ``scan_out[2]``              1      10 ns       1,215
   3      ``scan_in[3]``               ``scan_out[3]``              1      10 ns       1,216
   4      ``scan_in[4]``               ``scan_out[4]``              2      20 ns       1,215
   5      ``scan_in[5]``               ``scan_out[5]``              2      20 ns       1,216
   6      ``scan_in[6]``               ``scan_out[6]``              3      30 ns       1,236
   7      ``scan_in[7]``               ``scan_out[7]``              3      30 ns       1,236
   =====  ===========================  ===========================  =====  ==========  ========

The chain definition of the hand-off gives each chain's registers in order from ``scan_in`` to
``scan_out``, with the port settings of each mode. Six test control registers (the shift phase
counter and reset synchronizers) are left out of the chains. The order within a chain follows the
clock tree's leaves. The chains of release 1.7 hold 11 more registers than those of release 1.6,
and only group 3 grew. They are stitched anew from the new netlist and placement, so their
registers and order differ from release 1.6. A pattern set must be generated from the chain
definition of the release that it tests.

7.3 Procedure
-------------

A pattern is applied in the steps below.

1. Set ``test_mode`` high and hold both resets high. Run ``test_clk`` for at least one cycle with
   ``scan_en`` low, which clears the shift phase counter.
2. Raise ``scan_en`` and run ``test_clk`` at 100 MHz. Each chain's ``scan_in`` is sampled, and its
   ``scan_out`` launched, on its own group's edge. The tester has 16 ns of the 40 ns period on each
   side, and holds the functional inputs steady while their outputs are masked. A load takes as
   many 40 ns periods as the longest chain has registers (1,241 on run route-k10-q, 49.6 us).
3. Lower ``scan_en`` and give the capture pulses on ``test_clk`` at 100 MHz. Every group captures
   on every pulse. The tester drives ``scan_en`` and the functional inputs, and strobes the
   outputs, at 40% of the 10 ns period.
4. Raise ``scan_en`` again and unload while the next pattern is loaded.

The shift edges of different groups stay at least 8 ns apart at both corners. On run route-k10-q
the closest groups are 0 and 1, 9.45 ns apart at the slow corner and 9.68 ns apart at the fast
one, from the layout's extracted wires scaled to each corner.

8 Memory BIST
=============

Memory BIST runs a March C- test of every SRAM at once through the macros' BIST ports, in
functional mode only. It is run through the AHB registers in the steps below. The registers are
given in the *Aralia-SRC skeleton rule checker interface*, sections 8 and 9.

1. Stop the pixel input and wait until ``STATUS`` bit 2 (swath open) reads 0 and the input has
   been quiet for 64 ``pix_clk`` cycles. Every flush line must be done and no branch left open.
2. Optionally set ``CONTROL`` bit 2 so that ``irq`` rises when BIST ends.
3. Write 1 to ``BIST_CONTROL`` (0x050). ``s_axis_tready`` goes low for the run.
4. Poll ``BIST_STATUS`` (0x054). Bit 3 (refused) set means that the input was not idle, and the
   request must be repeated later. Bit 0 (busy) is high while the test runs. A request written
   while ``pix_rst_n`` is asserted is sent once that reset has ended, so it also ends as refused or
   done.
5. When bit 1 (done) is set, bit 2 (pass) tells whether every SRAM passed, and bits 31:16 mark the
   failing SRAMs, bit 16 + n for SRAM n. Clear ``IRQ_STATUS`` bit 2 by writing 1 to it.

SRAM n is stage n+1's memory for n below K, then the classifier's (n = K), the label memory
(K+1) and the record memory (K+2). A passing run reads ``BIST_STATUS`` = 0x0000_0006. A BIST cut
short by ``pix_rst_n`` reads back as not run (bit 4). BIST overwrites the SRAM contents, which no
later result depends on.

The testbench's BIST run was simulated by the sign-off of run route-k10-q on the routed netlist
that it writes from the final DEF, with the kit's cell and SRAM models and without cell timing,
four times in two states: from a start state of all ones and from random start states with seeds 1
to 3. Each simulation holds two BIST runs, and each BIST run took about 5,140 ``pix_clk`` cycles.
Each of the 8 BIST runs read ``BIST_STATUS`` = 0x0000_0006 with every SRAM passing by name, and
every simulation ended with the bench passing. In each simulation a BIST request written in each of
the first four ``hclk`` cycles of a pixel reset, or in the first cycle after its release, started a
run once the reset had ended, and a request cut short by ``hresetn`` left ``BIST_STATUS`` as it
was. The SRAM models are the kit's behavioral ones, so the runs check the BIST logic and its
connections to the macros, not the memory arrays. The result of each SRAM is listed below.

.. table:: BIST result by SRAM, routed netlist, run route-k10-q

   =====  ===============================  ==========  ===============
   SRAM   Instance                         Words x     Result
                                           bits
   =====  ===============================  ==========  ===============
   0      ``g_stage[0].u_thin.u_ram``      512 x 32    pass in 8 runs
   1      ``g_stage[1].u_thin.u_ram``      512 x 32    pass in 8 runs
   2      ``g_stage[2].u_thin.u_ram``      512 x 32    pass in 8 runs
   3      ``g_stage[3].u_thin.u_ram``      512 x 32    pass in 8 runs
   4      ``g_stage[4].u_thin.u_ram``      512 x 32    pass in 8 runs
   5      ``g_stage[5].u_thin.u_ram``      512 x 32    pass in 8 runs
   6      ``g_stage[6].u_thin.u_ram``      512 x 32    pass in 8 runs
   7      ``g_stage[7].u_thin.u_ram``      512 x 32    pass in 8 runs
   8      ``g_stage[8].u_thin.u_ram``      512 x 32    pass in 8 runs
   9      ``g_stage[9].u_thin.u_ram``      512 x 32    pass in 8 runs
   10     ``u_classifier.u_ram``           512 x 32    pass in 8 runs
   11     ``u_graph.u_label_ram``          512 x 16    pass in 8 runs
   12     ``u_graph.u_record_ram``         256 x 32    pass in 8 runs
   =====  ===============================  ==========  ===============

9 Power and IR drop
===================

The power of each workload and the static IR drop of each rail are given below, from the sign-off
of run route-k10-q, release 1.7, at the typical corner. Functional power comes from the
testbench's dense fine-pitch swath, and shift power from random fill shifting in all four groups.
The drop is measured from the ten taps with ideal supplies there.

.. table:: Power and static IR drop, run route-k10-q

   ==========  ==========  ===================  ===================  ============
   Workload    Power (mW)  VDD drop             VSS drop             Limit
   ==========  ==========  ===================  ===================  ============
   functional  158.0       10.6 mV (0.883%)     10.4 mV (0.871%)     1.6%
   shift       25.7        1.81 mV (0.150%)     1.81 mV (0.151%)     1.6%
   ==========  ==========  ===================  ===================  ============

Against release 1.6 (run route-k10-o, 158.07 mW and 25.03 mW) the functional power is 0.11 mW
lower (0.1%) and the shift power 0.68 mW higher (2.7%). The shift rise was not broken down by cell
group. The leakage is 16.1 uW in the functional workload.

The limit of 1.6% at the simulated power is the specification's 2% at 1.25 times that power. The
drop in the chip's straps up to the taps adds to the block's own, so the two share that 2%.
Static drop scales with the current, so the block's drop at 1.25 times the power is its drop at
the simulated power times 1.25. The block's share of the budget at 1.25 times the power of each
workload, and what remains for the chip's straps up to the taps, are given below at 1.2 V. They
are scaled from the sign-off drops of run route-k10-q, not simulated at that power.

.. table:: Share of the 2% IR budget at 1.25 times the power, run route-k10-q

   ==========  ====  ======================  ===================================
   Workload    Net   Block, taps to cells    Chip straps up to the taps
   ==========  ====  ======================  ===================================
   functional  VDD   1.10% (13.2 mV)         0.90% (10.8 mV) at 164.5 mA a net
   functional  VSS   1.09% (13.1 mV)         0.91% (10.9 mV) at 164.5 mA a net
   shift       VDD   0.19% (2.3 mV)          1.81% (21.7 mV) at 26.8 mA a net
   shift       VSS   0.19% (2.3 mV)          1.81% (21.7 mV) at 26.8 mA a net
   ==========  ====  ======================  ===================================

The functional workload binds. The block's side of the budget is 1.10% on VDD and 1.09% on VSS,
and the chip's straps may drop 0.90% (10.8 mV) on VDD and 0.91% (10.9 mV) on VSS from the supply
up to the taps, with a mean of 32.9 mA a tap (section 4).

The maps below show the worst drop in each 10 um tile, on one scale from no drop (blue)
to the limit (red). Grey tiles hold no cell supply pin, which marks the SRAMs and the die margin.
The committed pictures are refreshed from the hand-off views with ``make ir-pictures RUN=NAME``.

.. figure:: ../runs/ir-route-k10-q-functional-VDD.png
   :width: 480
   :alt: VDD drop map of the functional workload, run route-k10-q

   VDD drop, functional workload, run route-k10-q

.. figure:: ../runs/ir-route-k10-q-functional-VSS.png
   :width: 480
   :alt: VSS drop map of the functional workload, run route-k10-q

   VSS drop, functional workload, run route-k10-q

.. figure:: ../runs/ir-route-k10-q-shift-VDD.png
   :width: 480
   :alt: VDD drop map of the shift workload, run route-k10-q

   VDD drop, shift workload, run route-k10-q

.. figure:: ../runs/ir-route-k10-q-shift-VSS.png
   :width: 480
   :alt: VSS drop map of the shift workload, run route-k10-q

   VSS drop, shift workload, run route-k10-q

10 Hand-off views
=================

The views handed to the chip are listed below. None is committed. ``make handoff`` builds every one
into ``build/handoff/`` from the final routed database and the sign-off run on it, and reads each
back. ``make signoff`` builds them after the sign-off run. A single view is rebuilt by naming its
file as the make target. The views of release 1.7 were built in this way on run route-k10-q, and
every read-back check passed and every fault case failed.

.. table:: Hand-off views

   ========================  =======================================  ==============================
   View                      File under ``build/handoff/``            Made from, read back by
   ========================  =======================================  ==============================
   Routed database           ``layout/aralia_src.odb``                the flow's final database
   DEF                       ``layout/aralia_src.def``                as signed off
   GDS, merged               ``layout/aralia_src.gds``                as signed off, with the kit's
                                                                      cells and SRAMs; read by
                                                                      KLayout
   LEF abstract              ``abstract/aralia_src.lef``              the final database; read by
                                                                      the router and the timer
   Liberty, functional mode  ``liberty/aralia_src_CORNER.lib``        one session a corner, with
                                                                      extracted parasitics; read by
                                                                      the router and the timer
   Scan-inserted netlist     ``netlist/aralia_src.v``                 final; read by the simulator
   Chain definition          ``netlist/aralia_src.chains``            the layout's chain file
   SPEF                      ``parasitics/aralia_src_CORNER.spef``    sign-off's extraction
   SDC, each mode            ``constraints/MODE.sdc``,                as committed, and as sign-off
                             ``constraints/MODE_CORNER.sdc``          resolved them at each corner
   IR tables and maps        ``ir/WORKLOAD/NET.voltage.csv``,         sign-off's IR run of each
                             ``NET.current.csv``, ``NET.png``         workload
   ========================  =======================================  ==============================

CORNER is one of ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, MODE one of
``func``, ``shift`` and ``capture``, and WORKLOAD ``functional`` or ``shift``. The sign-off folders
that the views are taken from are set by ``HANDOFF_SIGNOFF`` and ``HANDOFF_SIGNOFF_SHIFT``, and the
routed results by ``FINAL_RESULTS``. The Liberty models are written from the functional constraints
without their driving cell, which the models would otherwise count into every input arc, and each
corner is written in a session of its own, since with several corners loaded every model would take
the slow corner's clock-to-output. The committed constraints source the sign-off helper for the
mean clock arrival, so the chip reads the resolved ones, in which the reference pins are written
out. The routed database is in the router's own format; other tools read the DEF. From release 1.2
the models carry a combinational arc from ``hresetn`` to ``hreadyout`` (negative unate):
``hreadyout`` rises when ``hresetn`` falls. The chip times it under the bound of its reset paths.

The read-back checks and their faults are listed below. Each fault case runs in ``make handoff``
and must fail.

.. table:: Read-back checks

   ===============================  ===========================================  ===========================
   Check                            Passes when                                  Fault case
   ===============================  ===========================================  ===========================
   Abstract and models, router      one block of class BLOCK; every signal pin   abstract cut off halfway;
   and timer                        on one edge and one layer; ten TopMetal2     Liberty cut off halfway
                                    taps as the only supply pins; obstructions
                                    on all seven layers; each model holds the
                                    abstract's pins and directions
   Netlist, simulator               the netlist elaborates with the kit's cell   one buffer renamed to a
                                    and SRAM models                              cell that no library holds
   GDS, KLayout                     one top cell on the die of the DEF, every    GDS cut off halfway
                                    placed cell with layout
   Chain definition                 eight chains in their groups, lengths as     first register of chain 0
                                    listed, every register in the netlist        removed
   ===============================  ===========================================  ===========================

The time and memory of each view are listed below. They were measured by building the views
again from the database and sign-off output of run route-k10-e with two threads for the router
and the timer. The run itself built them with ten threads.

.. table:: Cost of the views, run route-k10-e

   =======================================  ============  ============
   Step                                     Time (s)      Memory (MB)
   =======================================  ============  ============
   LEF abstract                             1.1           495
   Liberty model, each corner               10.2 to 11.2  600 to 605
   Chain definition                         0.4           21
   IR map, each workload and net            3.1 to 3.9    112
   Read-back, router / timer                0.02 / 0.6    24 / 93
   Read-back, simulator                     0.4           206
   Read-back, GDS                           10.1          816
   Whole ``make handoff`` with faults       73            816
   =======================================  ============  ============

The views take about 980 MB of disk, most of it in the copies of the layout, SPEF and IR tables,
and the read-back checks with their fault cases another 70 MB.

10.1 Spare cells
----------------

The block holds 384 spare gates in 16 clusters with 96 tie-low cells, listed in
``runs/spare_cells.csv`` with each cell's instance, cell, the lower left corner of its place in um
and its channel or region. Names have the form ``spare_CLUSTER_N_CELL``, where CLUSTER is ``s1`` to
``s10`` for the stages, ``graph_nw``, ``graph_ne``, ``graph_sw`` and ``graph_se`` for the quarters
of the graph builder's region, ``evaluator`` and ``band``. Each cluster holds four ``inv_2``, four
``buf_2``, four ``nand2_1``, four ``nor2_1``, three ``a21oi_1``, three ``o21ai_1`` and two
``mux2_1``, with every input on one of six tie-low cells and every output open. There is no spare
register. ``make spare-list`` writes the list from the final DEF, and ``make check-spare-list``
holds the layout to the committed copy.

A metal-only change takes spares from the cluster nearest the logic that it changes. On the final
database each chosen spare input is taken off its tie net and joined to its new signal, and the
spare output drives the new load. The touched nets are then routed again and the GDS is streamed
again. Cells, fill and the base layers stay in place, so only metal and via masks change.

11 Exit criteria
================

The block is accepted when setup and hold are met in all three modes, IR drop is within the limit
in both workloads, shift simulation runs through every chain of the final netlist, memory BIST
passes on every SRAM, and STA arrivals at both corners show no two groups' shift edges closer than
8 ns. ``make signoff`` ends with ``make exit-excerpts``, which gathers the lines that show each of
these into ``build/handoff/exit_criteria.txt`` and fails where one can't be shown. Their state on
run route-k10-q, release 1.7, is given below. Slack is the sign-off's, with extracted parasitics
and 5% derates.

.. table:: Exit criteria, run route-k10-q

   ==========================  ===================================================  ========
   Criterion                   Result                                               State
   ==========================  ===================================================  ========
   Shift through every chain   8 chains, 1,341 shifts of each group, 0 wrong bits   met
   Memory BIST on every SRAM   all 13 SRAMs pass by name in 8 BIST runs,            met
                               ``BIST_STATUS`` 0x0000_0006 in each
   Shift edges 8 ns apart      9.45 ns slow, 9.68 ns fast                           met
   Setup, func                 +0.883 ns at the slow corner                         met
   Setup, capture              +0.769 ns at the slow corner                         met
   Setup, shift                +1.386 ns at the slow corner                         met
   Hold, every mode            +0.069 ns at the fast corner (shift and capture)     met
   IR drop, both workloads     0.883% functional, 0.151% shift                      met
   ==========================  ===================================================  ========

The worst hold of the block, +0.069 ns in shift and capture, is the status request crossing, from
``u_csr.u_status_sender.req`` to the first stage of its synchronizer, where ``test_clk`` clocks
both ends. The status acknowledge, which takes the hold delay in the test modes, reads +0.168 ns
there. In func the worst hold is +0.093 ns, on the scan data pin of a register in stage 3. The
functional setup is set by the paths from ``m_axis_tready`` into the violation FIFO (section 13),
and the capture setup by ``scan_en`` into the port B memory enable of stage 1's SRAM.

12 Density bound and label overflow
===================================

The block checks exactly every stream inside the density bound of the *Aralia-SRC skeleton rule
checker interface*, section 7.1. Release 1.4 restates that bound in three terms that the image
alone decides, since the earlier limit of 120 open parts and runs of at most 16 two-part pairs did
not describe what the block holds: the record memory takes one operation a cycle for both
classes, and each merge table holds 64 entries. The terms are listed below for the chip's
software and its board rules.

.. table:: Terms of the density bound, each class

   ======  ======================================================================  ======
   Term    Count                                                                   Limit
   ======  ======================================================================  ======
   parts   open parts where a part starts, with the labels being freed in that      126
           line and one more while any is
   work    update-queue entries bounded from the record work of every window of      10
           cycles, with the open row and the new group's entries
   merges  merges of a line and of the two lines before it                          64
   ======  ======================================================================  ======

In board terms, parallel strokes one pixel wide across a whole line are held at a mean pitch of 9
pixels or coarser, and across a swath boundary with no flush line at 17 pixels or coarser. Finer
strokes are held over a stretch that starts with empty queues, from any column: 17 pairs at a
pitch of 2 pixels (35 pixels), 35 strokes at a pitch of 3 (103 pixels), and 126 strokes at a
pitch of 4 to 7. The model's checker, ``python3 model/density_bound.py CASE``, gives the margin of
each term for a stream written as a case folder.

Beyond the bound a shortage of labels, merge-table entries or queue room can occur. Each adds one
to ``LABEL_OVERFLOW`` (``IRQ_STATUS`` bit 1 and ``irq`` when enabled), and the branches concerned
carry the overflow bit, are not checked and leave no violation record. Every other branch is
recorded exactly. The chip's software should treat a swath with a non-zero ``LABEL_OVERFLOW``
increase as not fully inspected. The bench checks 17 dense cases against their class, among them
the streams of the earlier findings, all beyond the bound, and one case at and one a step beyond
each term (``make check-dense-runs``, run route-k10-q).

13 Open items
=============

Every exit criterion of section 11 is met, and the sign-off of release 1.7 passed. The items
below are open. Each is also tracked in the project's pending list where it is a sign-off item.

- The functional setup slack is +0.883 ns, set by the 58 paths from ``m_axis_tready`` into the
  violation FIFO's output word. A DMA that drives ``m_axis_tready`` later than 4.26 ns before the
  edge has 0.88 ns to spare.
- From release 1.6 the last four skeleton pixels of a free end do not set the width of their
  branch (end marks, section 4.2 of the *Aralia-SRC interface specification*), so free 45-degree
  ends of runs 3 to 11 read the trace's width, as conductors and as slots. A neck or taper
  shorter than 8 lines at a free end, and a stub shorter than 8 lines leaving a pad, are not
  measured by the width rule. Such a stub is a spur, which the spur rule reports when its length
  is below the spur limit. A branch marked everywhere with layers of 4 or more reports width 15.
  Free ends at other angles than 0, 45 and 90 degrees may still read low, up to four pixels at
  26.6 degrees, and a 45-degree trace leaving through the side border reads width 2 (review rows
  J5 and K5).
- The Liberty models leave out timing exceptions given with ``-to`` or ``-through``, such as the
  bounds on the crossings between ``pix_clk`` and ``hclk``. A port path that crosses between them
  may read tighter in the models than at sign-off.

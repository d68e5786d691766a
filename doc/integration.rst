..
   ----------------------------------------------------------------------------
   integration.rst : notes for placing the block in the chip
   ----------------------------------------------------------------------------

==================================
Aralia-SRC chip integration notes
==================================

1 Block
=======

Aralia-SRC is a hard block in IHP SG13G2, placed four times on the chip, once for each line-scan
camera. Each copy takes the pixel stream of its camera's binarizer on its west edge and sends
violation records to the DMA from its east edge. Control and test enter from the south. The
function, formats and registers are given in the *Aralia-SRC skeleton rule checker interface*.

The outline is a 3:2 rectangle, wider than tall, with its core at 56% utilization. It is fixed at
RTL freeze from the measured area. The estimate at K = 10 is a core of about 2,760 x 1,840 um,
derived in the *Aralia-SRC architecture*, section 4.1. The LEF abstract of the hand-off gives the
final size.

2 Ports
=======

2.1 Ports by edge
-----------------

Every output is driven from a register and every input lands in a register within a few gates.
The ports are listed below by edge with their clock and budget. A budget is the part of the clock
period that the chip takes outside the block, on input and on output alike.

.. table:: Ports by edge

   ======  ===========================================  ============  ==========================
   Edge    Ports                                        Clock         Budget
   ======  ===========================================  ============  ==========================
   west    ``s_axis_tdata[7:0]``, ``s_axis_tvalid``,    ``pix_clk``   3.4 ns
           ``s_axis_tready``, ``s_axis_tlast``,
           ``s_axis_tuser[1:0]``
   west    ``pix_clk``, ``pix_rst_n``                   none
   east    ``m_axis_tdata[63:0]``, ``m_axis_tvalid``,   ``pix_clk``   4.26 ns
           ``m_axis_tready``
   south   ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,  ``hclk``      4.5 ns
           ``hwrite``, ``hsize[2:0]``,
           ``hwdata[31:0]``, ``hready``,
           ``hrdata[31:0]``, ``hreadyout``,
           ``hresp``, ``irq``
   south   ``hclk``, ``hresetn``, ``test_clk``          none
   south   ``test_mode``, ``scan_en``                   ``test_clk``  40% of 10 ns in capture
   south   ``scan_in[7:0]``, ``scan_out[7:0]``          shift clock   16 ns of the 40 ns shift
                                                        of the chain  period
   ======  ===========================================  ============  ==========================

The north edge carries supply taps only. The pixel input budget assumes the binarizer abutted on
the west edge, and the violation budget a route across the die to the DMA. In the test modes every
port is timed at 40% of its clock period.

2.2 Drive and load
------------------

Timing assumes an ``sg13g2_buf_4`` driving every input and 10 fF on every output. Signals are
routed on Metal1 to Metal5 only, and TopMetal1 and TopMetal2 carry the block's supply grid.

3 Supply
========

The block's only supply pins are ten TopMetal2 taps, five VDD and five VSS, fed from the chip's
TopMetal2 straps. They alternate along the north and south edges in the order given below, from
west to east.

.. table:: Supply taps

   =====  ===================================
   Edge   Taps, west to east
   =====  ===================================
   north  VDD, VSS, VDD, VSS, VDD
   south  VSS, VDD, VSS, VDD, VSS
   =====  ===================================

The block's grid runs on Metal5, TopMetal1 and TopMetal2. Its static IR drop, measured from the
taps, is within 2% of the supply on each rail at 1.25 times the power of each workload. The drop
of the chip's own straps up to the taps is not part of that budget. The functional power is
estimated at 150 mW at the typical corner, about 31 mA a tap at 1.25 times that power. The IR maps
of the hand-off give the measured figures for both workloads.

4 Clocks
========

The block takes three clocks, listed below.

.. table:: Clock inputs

   ============  =======================  ========================================================
   Clock         Frequency                Use
   ============  =======================  ========================================================
   ``pix_clk``   117.5 MHz (8.51 ns)      pixel pipeline and SRAMs, shared with the binarizer
   ``hclk``      100 MHz (10 ns)          AHB-Lite slave and registers, the fabric clock
   ``test_clk``  100 MHz (10 ns)          every register in the test modes
   ============  =======================  ========================================================

``pix_clk`` and ``hclk`` are asynchronous to each other, and the block carries its own crossings
between them. The setup uncertainty is 0.26 ns and the hold uncertainty 50 ps, and timing is
signed off at the slow corner (1.08 V, 125 C) and the fast corner with 5% OCV. Each clock has its
own tree inside the block, with an early branch to the SRAM clock pins. In functional use
``test_clk`` reaches only the shift phase counter, which is held clear while ``scan_en`` is low.

5 Resets
========

``pix_rst_n`` resets the pixel domain and ``hresetn`` the fabric domain. Both are active low,
asserted asynchronously and released through a two-stage synchronizer inside the block, so the
chip may release them at any time. The rules are listed below.

- Each reset must be held low for at least 8 cycles of the slower of ``pix_clk`` and ``hclk``
  (80 ns at the nominal clocks), with both clocks running.
- Either reset may be asserted alone. The effect of each on the other domain is given in the
  specification, section 10.
- While ``pix_rst_n`` is asserted, ``s_axis_tready`` and ``m_axis_tvalid`` are low. After its
  release ``s_axis_tready`` stays low until the fresh configuration copy is complete.
- While ``hresetn`` is asserted, ``hreadyout`` is high and ``hresp`` is OKAY.
- In the test modes each reset port drives its reset tree directly, past its synchronizer. The
  tester must hold both resets high during shift.

6 Test
======

6.1 Modes
---------

The block has the three modes listed below. ``test_mode`` is static within a test.

.. table:: Test modes

   ==============  =============  ===========  ==============================================
   Mode            ``test_mode``  ``scan_en``  Clocking
   ==============  =============  ===========  ==============================================
   functional      0              0            ``pix_clk`` and ``hclk``
   scan shift      1              1            group g on ``test_clk``, at 10g ns in each
                                               40 ns period
   scan capture    1              0            every group on ``test_clk``
   ==============  =============  ===========  ==============================================

In both test modes ``pix_clk`` and ``hclk`` are replaced by ``test_clk`` inside the block. SRAM
enables are held off while ``scan_en`` is high, and memory BIST is disabled while ``test_mode`` is
high.

6.2 Shift groups and chains
---------------------------

The chip's tester supply cannot take every flop switching on one edge, so the registers are split
into four shift groups, each gated on its own phase of ``test_clk``. Group g shifts on every fourth
``test_clk`` cycle, at 10g ns in each 40 ns period, so each group shifts at 25 MHz and the groups'
edges are 10 ns apart. The shift edges of different groups stay at least 8 ns apart at both
corners. The phase counter has no reset and is cleared by ``test_clk`` while ``scan_en`` is low,
so ``test_clk`` must run for at least one cycle with ``scan_en`` low before shifting starts.

Eight chains are stitched, two in each group, and balanced within 5%. The chain ports are listed
below.

.. table:: Scan chains

   =====  =====================================  =====  ==========
   Chain  Ports                                  Group  Shift edge
   =====  =====================================  =====  ==========
   0, 1   ``scan_in[1:0]``, ``scan_out[1:0]``    0      0 ns
   2, 3   ``scan_in[3:2]``, ``scan_out[3:2]``    1      10 ns
   4, 5   ``scan_in[5:4]``, ``scan_out[5:4]``    2      20 ns
   6, 7   ``scan_in[7:6]``, ``scan_out[7:6]``    3      30 ns
   =====  =====================================  =====  ==========

The chain definition, with the order and length of each chain, is delivered with the scan-inserted
netlist. A chain's ``scan_in`` is sampled, and its ``scan_out`` launched, on its own group's shift
edge, and the tester has 16 ns of the 40 ns period on each side. A shift cycle of every group takes
four ``test_clk`` cycles, so a pattern takes four times the longest chain in ``test_clk`` cycles.

6.3 Memory BIST
---------------

Memory BIST runs in functional mode only, requested over the AHB slave while the pixel input is
idle. It tests every SRAM at once and reports a pass bit and a map of failing SRAMs. Its registers
are given in the specification, section 9.

7 Hand-off
==========

The views handed to the chip are listed below. Each is built from the repository by the Makefile
and none is committed.

.. table:: Hand-off views

   ========================  =================  ===============================================
   View                      Format             Content
   ========================  =================  ===============================================
   Routed database           ODB and DEF        placed and routed block
   Layout                    GDS                merged with the kit's cell and SRAM layouts
   Abstract                  LEF                outline, pins, supply taps and blockages
   Timing model              Liberty            slow and fast corners
   Netlist                   Verilog            scan-inserted, final
   Chain definition          text               order and length of every chain, by group
   Parasitics                SPEF               extracted at both RC corners
   Constraints               SDC                ``func``, ``shift`` and ``capture``
   IR maps                   image and report   static drop in both workloads
   ========================  =================  ===============================================

The block is accepted when setup and hold are met in all three modes, IR drop is within 2% in both
workloads, shift simulation runs through every chain of the final netlist, memory BIST passes on
every SRAM, and STA arrivals at both corners show no two groups' shift edges closer than 8 ns.

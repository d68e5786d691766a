..
   ----------------------------------------------------------------------------
   hold-triage-k10-g.rst : hold buffers of release 1.3 and repair correlation
   ----------------------------------------------------------------------------

=====================================================================
hold-triage-k10-g: hold buffers of run route-k10-g and their margin
=====================================================================

The routed layout of release 1.3 (run route-k10-g) holds 7,639 hold buffers. This run breaks
them down by the endpoint that each serves, by the modes that bind that endpoint at sign-off and
by floorplan area, and compares the hold slack that the routed repair saw with the sign-off's at
the fast corner (1.32 V, -40 C). It changes neither the flow nor the layout. The build of run
route-k10-g was read in place and every result was written to a build folder of its own.

1 Method
========

The figures come from ``make hold-triage`` with ``HOLD_TRIAGE_BUILD`` set to the build folder of
run route-k10-g, at commit f95c83c, on four threads, in under a minute. The script
(``tools/hold_triage.py``) reads the stage DEFs, the layout logs, the floorplan areas written by
the macro placement and the sign-off's timing tables of every mode and corner. A hold buffer is a
cell named ``hold`` and a number, as the repair names them, that the routed DEF holds and the
placed DEF does not. The steps are told apart by the clock tree DEF and by the insertion counts in
the logs, since the later steps share one name counter. A read of the global route database gave
the same split (475 buffers after global routing).

The endpoint of a buffer is found by following its output forward through other buffers and logic
until a pin that sign-off times is reached. Where several are reached (780 buffers, 546 of
them ahead of a fanout to a D pin and an SCD pin), the buffer is counted for the endpoint with the
least fast-corner slack.

Every repair round ran on the flow's layout constraints, which time the functional and test
clocks together and leave ``scan_en`` and ``test_mode`` free. The logs therefore cannot tell
which mode needed a buffer. The modes were taken from the sign-off instead, and no slack was
recomputed without the buffers. A mode binds an endpoint where its sign-off slack at the fast
corner is within 0.05 ns of the endpoint's least slack over the three modes.

The repair's view was recomputed by the router's own timer and extraction on the routed database
(``5_2_route.odb``), with both corners loaded and only the clock nets and the nets near the worst
slack priced exactly, as the routed repair extracts. It was timed once in each mode's constraints and once in
the constraints that the repair itself read. The sign-off's figures are its per-endpoint slacks
of the ``aralia_src-workload`` configuration, which equal those of the release configuration at
the fast corner in every mode. The difference below is the repair's slack minus the sign-off's,
so a positive figure means that the repair saw more slack than sign-off finds.

``make hold-triage-faults`` ran five fault cases (the routed repair log missing, its kept rounds
cut, the floorplan areas missing, the early slack rows cut from one sign-off table, and one repair
view cut short). The script stopped with its error on each.

2 Endpoint classes
==================

The table below gives the hold buffers and the endpoints they serve by class, with the buffers of
each repair step. The margins of the steps are 0.1 ns after the clock tree and after global
routing and 0.2 ns on the routed layout.

.. table:: Hold buffers by endpoint class and repair step

   ==============================  =========  =======  ======  ======  ======  ======
   Endpoint class                  Endpoints  Buffers  Clock   Global  Routed  Routed
                                                       tree    route   round   round
                                                                       1       2
   ==============================  =========  =======  ======  ======  ======  ======
   SCD of a chain register         5,526      5,711    45      6       5,658   2
   SCD from a ``scan_in`` port     1          1        0       0       1       0
   Register D                      715        833      46      7       779     1
   SRAM functional pin             483        796      164     111     521     0
   SRAM BIST pin                   170        247      45      48      154     0
   Output port                     41         51       2       1       48      0
   Total                           6,936      7,639    302     173     7,161   3
   ==============================  =========  =======  ======  ======  ======  ======

Three quarters of the buffers serve the scan data pins of the chains, about one for each pin.
These paths run from a register to its neighbour in the chain, stitched by location, so their
data arrive within the clock skew. The SRAM pins take fewer buffers but 1.5 to 1.7 each, and they
take most of the buffers of the placed steps. The output ports are ``m_axis_tdata`` (41 buffers),
``hrdata`` (9) and ``m_axis_tvalid`` (1). No buffer serves a scan enable, reset or clock gate enable as its
worst endpoint. The cells are ``sg13g2_buf_1`` (5,634), the delay cells ``dlygate4sd1`` to
``sd3`` (1,887) and larger buffers (118).

3 Modes and corners
===================

The table below gives the modes that bind each buffer's endpoint at the fast corner, by class.

.. table:: Hold buffers by binding mode at the fast corner

   ==============================  ==========  ==========  ==========  ======
   Endpoint class                  All three   func and    shift and   Other
                                   modes       capture     capture
   ==============================  ==========  ==========  ==========  ======
   SCD of a chain register         5,548       0           163         0
   SCD from a ``scan_in`` port     0           1           0           0
   Register D                      508         183         134         8
   SRAM functional pin             0           796         0           0
   SRAM BIST pin                   0           247         0           0
   Output port                     0           42          0           9
   Total                           6,056       1,269       297         17
   ==============================  ==========  ==========  ==========  ======

The flow's stage reports time each mode apart, on the open timer with the kit's extraction
rules. The table below gives their worst hold at the fast corner after the clock tree step, after
routing, and the sign-off's, in ns.

.. table:: Worst hold at the fast corner by stage and mode

   ========  ===========================  ===========  ===========
   Mode      After the clock tree repair  After the    Sign-off
             (placement estimate)         routed
                                          repair
   ========  ===========================  ===========  ===========
   func      -0.206 (SCD, stage 3)        +0.126       +0.132
   shift     -0.757 (``s_axis_tdata``)    +0.083       +0.118
   capture   -0.443 (``hresp``, output)   +0.042       +0.051
   ========  ===========================  ===========  ===========

In the stage reports all three modes still failed hold after the clock tree step, although its
repair had closed the merged constraints to +0.100 ns by its own estimate. After routing all three
were positive. The worst lines after the clock tree are port paths in shift and capture, which
the merged constraints time on the functional clocks only.

The scan data paths are timed in all three modes and their slack differs little between them, so
they bind in all three. The SRAM pins are not timed in shift, where the SRAM enables are held
off.
The least slack of every buffered endpoint over the three modes and three corners lies at the fast
corner, in capture for 6,172 buffers, in shift for 1,290 and in func for 177. After repair, 5,338
of the 6,936 endpoints read between 0.20 and 0.25 ns at sign-off, and 34 read less than 0.20 ns.

4 Floorplan areas
=================

The table below gives the hold buffers by the channel or region of the macro placement that
holds them. A buffer outside every area is counted as outside.

.. table:: Hold buffers by floorplan area

   ====================================  =======  =========================================
   Area                                  Buffers  Classes with over 100 buffers
   ====================================  =======  =========================================
   Graph region (``u_graph``)            3,214    SCD 2,912, D 217
   Evaluator strip                       1,227    SCD 1,039, D 146
   South band (register file)            673      SCD 420, D 243
   Channel S10,CLS                       480      SCD 243, SRAM functional 135
   Channel S8,S9                         443      SCD 194, SRAM functional 128
   Channel S1,S2                         411      SCD 233, SRAM functional 116
   Channel S3,S4                         407      SCD 233, SRAM functional 107
   Channel S5,S6                         398      SCD 237, SRAM functional 116
   Record pins                           177      none
   Column foot                           172      none
   Outside, beside the graph region      21       none
   Outside, elsewhere                    16       none
   ====================================  =======  =========================================

The graph region, the evaluator strip and the south band hold two thirds of the buffers, nearly
all on scan data and D pins. Each stage channel holds about 400, of which 35 to 41% serve the SRAM
pins on the channel's edges.

5 Repair against sign-off
=========================

The table below gives the repair's slack minus the sign-off's at the fast corner, in ns, for the
register and SRAM endpoints that the repair saw within 0.4 ns, that is within 0.2 ns of its
margin. Port paths are given apart, for the reason below.

.. table:: Repair slack minus sign-off slack, register and SRAM endpoints under 0.4 ns

   ====================================  ======  =======  ======  =======  =======  =======
   Endpoints                             Count   Mean     SD      p99      p99.9    Max
   ====================================  ======  =======  ======  =======  =======  =======
   Repair's constraints, against the     17,148  +0.008   0.012   +0.054   +0.071   +0.159
   least sign-off slack of the modes
   func                                  16,888  +0.008   0.011   +0.055   +0.073   +0.161
   shift                                 15,905  +0.005   0.020   +0.034   +0.052   +0.071
   capture                               17,206  +0.009   0.012   +0.055   +0.072   +0.161
   SCD of a chain register (3 modes)     28,094  +0.006   0.007   +0.032   +0.048   +0.071
   Register D (3 modes)                  19,760  +0.007   0.020   +0.049   +0.068   +0.087
   SRAM functional pin (3 modes)         1,168   +0.025   0.023   +0.072   +0.161   +0.161
   SRAM BIST pin (3 modes)               834     +0.029   0.024   +0.136   +0.141   +0.141
   ====================================  ======  =======  ======  =======  =======  =======

The repair reads 5 to 9 ps more slack than sign-off at the median and mean. The worst cases are
all on one SRAM, stage 7's, as the lines below show.

.. code-block:: text

   +0.1612  capture  repair 0.3852  sign-off 0.2240  g_stage[6].u_thin.out_pairs[49]$_DFFE_PP1P_/Q
                                                     -> g_stage[7].u_thin.u_ram.g_512x32.u_macro/B_ADDR[6]
   +0.1407  func     repair 0.2830  sign-off 0.1424  g_stage[7].u_thin.u_ram.bist_address_q[5]$_DFF_PP0_/Q
                                                     -> g_stage[7].u_thin.u_ram.g_512x32.u_macro/B_BIST_ADDR[5]
   +0.1388  func     repair 0.3086  sign-off 0.1698  g_stage[7].u_thin.u_ram.bist_address_q[3]$_DFF_PP0_/Q
                                                     -> g_stage[7].u_thin.u_ram.g_512x32.u_macro/B_BIST_ADDR[3]
   +0.1358  func     repair 0.2679  sign-off 0.1321  g_stage[7].u_thin.u_ram.bist_address_q[6]$_DFF_PP0_/Q
                                                     -> g_stage[7].u_thin.u_ram.g_512x32.u_macro/B_BIST_ADDR[6]

The path reports of both timers for the first line differ on the SRAM clock branch. Its heavily
loaded wires read slower at sign-off, so the clock reaches stage 7's SRAM 0.13 ns later (1.10
against 0.97 ns), and the slower slew at its pin (0.26 against 0.17 ns) raises the SRAM's hold time
from 0.42 to 0.49 ns. The launching register's clock arrives 0.07 ns later too, and its data 0.04
ns sooner after it, so the arrival moves by only 0.03 ns. On the last net of that branch, from
``clkbuf_leaf_8_ram_clk_tree`` in the column foot to the B port clocks of stage 7's SRAM, the
router's extraction gives 725 ohm of resistance against sign-off's 1,306 ohm, with the same
nominal capacitance (0.178 pF, which sign-off scales to 0.157 pF at the fast corner). Without stage 7's SRAM, the largest difference is +0.083 ns (a register D pin),
and no other SRAM exceeds +0.072 ns.

Port paths do not correlate in this way. Their budgets count from a reference clock pin that each
timer picks for itself from the clock tree, and the constraints that the repair read time the data
ports only on the functional clocks. The repair saw ``hrdata[28]`` at +0.211 ns, while sign-off
finds +0.051 ns in capture, the block's worst hold. In the shift constraints the router's timer
took an SRAM clock pin as the reference of ``test_clk`` and sign-off a register, so the AHB port
paths read 0.26 to 0.31 ns apart in shift, with opposite signs for inputs and outputs.

6 Supported margin
==================

With the repair's slack at least its margin, sign-off stays positive wherever the margin exceeds
the repair's optimism. The largest optimism near hold is 0.16 ns, on stage 7's SRAM pins and on
the ``hrdata`` outputs in capture. The measured correlation therefore supports a routed hold
margin of no less than about 0.17 ns for the whole block, and the 0.2 ns in use leaves 0.03 to
0.04 ns on those pins. For the register pins alone (D and SCD, 90% of the buffered endpoints), the
largest optimism is 0.087 ns and the 99.9th percentile under 0.07 ns, so a margin of 0.1 ns would
be supported there. A lower margin for the whole block would need the stage 7 SRAM clock wire to read
alike in both extractions and the test-mode port budgets to reach the repair's constraints. Of the
buffered endpoints, 5,338 read within 0.05 ns above 0.2 ns at sign-off, so most were padded up to
the margin and no further.

7 Not measured
==============

The hold slack of each endpoint without its buffers was not computed, so the number of buffers
that a lower margin would save is not known. Setup was not compared. Only the fast corner was
correlated, and the slow and typical corners entered only in finding each endpoint's worst
corner. The router's extraction was taken with its selective pricing, as the repair runs it. With
every net priced exactly it reads 0.027 ns less slack than sign-off at the median and is no
closer at the worst cases (+0.153 ns), so it was not used. The 780 buffers that reach more than
one endpoint are counted for one endpoint each. The script compares slacks from two timers
and does not check the sign-off's figures.

The tables by class, mode, corner and area, and the correlation figures, are in
``runs/hold-triage-k10-g.csv``, generated by the same command.

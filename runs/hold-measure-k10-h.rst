..
   ----------------------------------------------------------------------------
   hold-measure-k10-h.rst : hold slack of release 1.4 without its buffers
   ----------------------------------------------------------------------------

==========================================================================
hold-measure-k10-h: hold slack of run route-k10-h without its hold buffers
==========================================================================

The routed layout of release 1.4 (run route-k10-h) holds 7,639 hold buffers, 302 from the clock
tree step, 173 from global routing and 7,164 from the routed repair at its 0.2 ns margin. This run
gives the hold slack of every endpoint with those buffers and without them, in each mode and at
each corner, the buffers that each routed margin from 0 to 0.2 ns would need, and the cause of
the one buffer that most scan data pins carry. It changes neither the flow nor the layout. The
build of release 1.4 was read in place, and every result was written to a build folder of its
own.

1 Method
========

The figures come from ``make hold-measure`` with ``HOLD_TRIAGE_BUILD`` set to the build folder
of release 1.4, at commit 4e758aa, in 1 min 52 s. It ran 16 sessions of the router's timer in
turn, on four threads each. ``make hold-triage`` ran first on the same build and gave the same
breakdown by class, step and mode as run hold-triage-k10-g, and its repair view is used below.

The routed database (``5_2_route.odb``) was extracted once with the kit's extraction rules,
every net priced exactly. Sign-off extracts with the same rules and scales the capacitance by
0.88 for the fast corner and by 1.12 for the slow one, and one copy of the extraction was scaled
alike for each corner. Each mode was timed at each corner in a session of its own, with that
corner's libraries alone, the mode's own constraints, propagated clocks, 5% derates and the
0.05 ns hold uncertainty. The corners are those of sign-off, as the table below gives them.

.. table:: Corners

   ======  ================================  ===========================  ===========
   Corner  Cells                             SRAMs                        Capacitance
   ======  ================================  ===========================  ===========
   fast    ``fast_1p32V_m40C`` (1.32 V,      ``fast_1p32V_m55C``          x 0.88
           -40 C)
   typ     ``typ_1p20V_25C``                 ``typ_1p20V_25C``            x 1.00
   slow    ``slow_1p08V_125C`` (1.08 V,      ``slow_1p08V_125C``          x 1.12
           125 C)
   ======  ================================  ===========================  ===========

Each session wrote the worst early path of every endpoint and the hold buffers on it. It then
made every hold buffer a junction of its two wires, with the delay of its cell arcs set to zero
and the slew at its output set to the slew at its input, and wrote the worst path of every
endpoint again. The slews settled in five rounds, as many as the longest chain of buffers needs.
The timer searches all paths again after that change, so a path that bypasses the buffers or
passes other buffers becomes the worst where it is. The wire of a removed buffer is taken as its
two segments in series, each with its extracted delay. Three effects are neglected: the load
that the driver gains when it drives both segments, the resistance of the first segment in front
of the second one's capacitance, and the slew that the longer wire degrades at the endpoint.

The table below compares the worst path alone, less the cell delay of the buffers on it, with
the timer's new search. Another path became the worst at the endpoints of the sixth column, by
up to the shift in the last. That path passed the same hold buffers at all but the endpoints of
the seventh column, and none bypasses every buffer. Func and shift at the typical and slow
corners are in the CSV file named in section 7.

.. table:: Worst path alone against the timer's search without buffers

   ========  ======  =========  ===========  ========  ==========  ==========  ===========
   Mode      Corner  Endpoints  Buffer on    Slack     Other path  Other       Largest
                                worst path   moves     worst       buffers     shift (ns)
   ========  ======  =========  ===========  ========  ==========  ==========  ===========
   func      fast    23,603     8,241        8,267     2,058       27          0.115
   shift     fast    19,806     7,280        7,313     1,720       33          0.115
   capture   fast    31,148     18,374       18,413    12,125      42          0.208
   capture   typ     31,148     18,377       18,414    11,400      41          0.350
   capture   slow    31,148     18,380       18,417    11,852      42          0.503
   ========  ======  =========  ===========  ========  ==========  ==========  ===========

In capture, 9,997 of the endpoints whose slack moves are scan enable pins, 9,986 of them behind
one ``dlygate4sd3_1`` on the ``scan_en`` tree. Without it four of them read 0.11 ns and the rest
0.20 ns or more. Over the three modes and corners, 18,454 of the 33,772 endpoints
change their slack without the buffers.

2 Error of the model
====================

The model was checked against the real removal at the fast corner in each mode. In a scratch
copy of the netlist held in the session's memory, all 7,639 hold buffers were taken out with
``remove_buffers`` and the wires estimated again from the placement. Since extracted wires do
not exist for the joined nets, both sides of the check were timed on placement-estimated wires:
the model as above, and the netlist without the buffers. Every endpoint whose slack the model
moves is in the sample, so every class is covered. The table below gives the model's slack minus
the slack after removal in capture, in ns. A negative figure means that the model reads less
slack than the removal gives. The medians in func and shift agree with these to 1 ps.

.. table:: Model minus removal, fast corner, capture, placement wires

   ==============================  ======  =======  =======  =======  =======  =======
   Endpoint class                  Count   Mean     Median   p1       p99      Least
   ==============================  ======  =======  =======  =======  =======  =======
   SCD of a chain register         5,715   -0.004   -0.002   -0.033   +0.001   -0.113
   SCD from a ``scan_in`` port     1       -0.003   -0.003
   Register D                      1,494   -0.015   -0.012   -0.054   +0.001   -0.114
   SRAM functional pin             487     -0.057   -0.054   -0.124   -0.024   -0.139
   SRAM BIST pin                   635     -0.034   -0.026   -0.123   +0.000   -0.168
   Output port                     45      -0.036   -0.028   -0.133   -0.010   -0.133
   Scan enable (SCE)               9,997   -0.005   -0.005   -0.006   -0.005   -0.018
   ==============================  ======  =======  =======  =======  =======  =======

The largest error that reads more slack than the removal is +0.007 ns. On register pins the
model is within 2 ps at the median, and the tail comes from the slew that a longer wire degrades.
At the SRAM pins it is pessimistic by 0.05 ns at the median, for the reason that the lines below
show. The SRAM's hold time depends strongly on the slew of its data. The hold buffer at the pin
sharpens that slew, and its removal leaves the pin on the long wire of a ``load_slew`` buffer.
The data slews come from path reports of the two placement sessions, repeated by hand.

.. code-block:: text

   g_stage[4].u_thin.u_ram.g_512x32.u_macro/A_DIN[7], capture, fast corner
                               slack    buffer  data slew  library hold time
   with hold77405 (sd2_1)      0.4747   0.170   0.039      0.3756   placement wires
   buffer taken out            0.4838   -       0.237      0.1906   placement wires
   with hold77405 (sd2_1)      0.2534   0.154              0.3769   extracted wires
   model, junction             0.1719   0                  0.3042   extracted wires

Taking the buffer out adds 0.009 ns of slack here, because the hold time falls by 0.185 ns while
the data arrive 0.176 ns sooner. Removal also moved endpoints whose paths carry no hold buffer,
through the loads joined onto their drivers, by at most 0.072 ns of added slack (p1 0.020 ns).

3 Router against sign-off
=========================

The slacks with the buffers were matched by endpoint with the sign-off's per-endpoint tables of
the same build (``aralia_src-workload``). The table below gives the router's slack minus the
sign-off's for the buffered endpoints in capture, in ns. Port paths are given apart, since their
budgets count from a reference pin that each timer picks for itself. In capture they are almost
all the scan enable pins.

.. table:: Router minus sign-off, buffered endpoints, capture

   ==============================  ======  ======  =======  =======  =======  =======
   Endpoint class                  Corner  Count   Median   p1       p99      Most
   ==============================  ======  ======  =======  =======  =======  =======
   SCD of a chain register         fast    5,715   +0.001   -0.012   +0.026   +0.078
   SCD of a chain register         typ     5,715   +0.002   -0.014   +0.030   +0.083
   SCD of a chain register         slow    5,715   +0.003   -0.015   +0.033   +0.088
   Register D                      fast    1,543   +0.002   -0.043   +0.060   +0.069
   Register D                      slow    1,537   +0.005   -0.040   +0.064   +0.085
   SRAM functional pin             fast    500     -0.015   -0.055   +0.043   +0.044
   SRAM BIST pin                   fast    637     -0.011   -0.046   +0.126   +0.129
   Port paths                      fast    10,059  -0.052   -0.122   +0.002   +0.084
   ==============================  ======  ======  =======  =======  =======  =======

On the register pins the router reads as sign-off does to 1 to 3 ps at the median. The largest
optimism, +0.13 ns, is again on the BIST pins of stage 7's SRAM. In func the medians are the
same within 1 ps, and in shift the port paths differ by up to 0.31 ns either way, as run
hold-triage-k10-g found. Every endpoint that the router times in a mode and corner is in the
sign-off's table of that mode and corner. The slack in sign-off's terms without buffers is taken
below as the sign-off's slack less the change that the model gives, endpoint by endpoint.

4 Buffers by margin
===================

A margin needs a buffer wherever an endpoint's slack without buffers is below it. The number of
buffers for an endpoint is its deficit divided by the delay of the longest repair cell,
``sg13g2_dlygate4sd3_1`` at 0.250 ns, rounded up. So a deficit under 0.25 ns takes one cell.
The delays of the repair's cells, measured on the worst paths at the fast corner, are in the
table below, in ns.

.. table:: Delay of the repair cells in this layout, fast corner

   ========================  ======  =======  =======  =======  =======
   Cell                      Count   Least    p10      Median   p90
   ========================  ======  =======  =======  =======  =======
   ``sg13g2_buf_1``          5,629   0.034    0.042    0.048    0.053
   ``sg13g2_dlygate4sd1_1``  955     0.079    0.084    0.086    0.102
   ``sg13g2_dlygate4sd2_1``  501     0.113    0.119    0.122    0.140
   ``sg13g2_dlygate4sd3_1``  431     0.231    0.240    0.250    0.266
   ========================  ======  =======  =======  =======  =======

The model counts each endpoint apart, so where one buffer ahead of a fanout serves several
endpoints it counts more than the repair would place. With ``sg13g2_buf_1`` alone the counts
would be 1.5 to 2.2 times higher. The table below gives the endpoints under each margin and the
buffers to reach it, by class, from the router's slack without buffers at the least of the three
modes and three corners. The other endpoints are four scan enable pins and the ``scan_in`` pin,
one buffer each from 0.125 ns.

.. table:: Endpoints under the margin / buffers, router's view

   ======  ==============  ==============  ============  ============  ==========  ==============
   Margin  SCD of a chain  Register D      SRAM          SRAM BIST     Output      Total
   (ns)    register                        functional    pin           port
   ======  ==============  ==============  ============  ============  ==========  ==============
   0.000   17 / 17         62 / 65         69 / 69       45 / 45       6 / 6       199 / 202
   0.025   31 / 31         112 / 116       121 / 121     81 / 81       6 / 6       351 / 355
   0.050   45 / 45         139 / 143       178 / 178     116 / 116     7 / 7       485 / 489
   0.075   47 / 47         159 / 167       227 / 227     147 / 149     9 / 9       589 / 599
   0.100   48 / 48         173 / 185       286 / 286     196 / 199     18 / 18     721 / 736
   0.125   107 / 107       212 / 224       343 / 346     248 / 254     30 / 30     945 / 966
   0.150   601 / 601       349 / 364       395 / 399     298 / 305     43 / 43     1,691 / 1,717
   0.175   1,737 / 1,737   781 / 800       440 / 450     367 / 375     56 / 58     3,386 / 3,425
   0.200   4,979 / 4,979   1,104 / 1,126   458 / 478     432 / 450     60 / 65     7,038 / 7,103
   ======  ==============  ==============  ============  ============  ==========  ==============

The fast corner binds nearly everywhere. Of the buffered endpoints 17,222 have their least slack
without buffers in capture at the fast corner, 1,140 in shift and 23 in func, and only 69 at the
typical or slow corner. At the fast corner alone the totals are at most 23 buffers lower.

The table below gives the total buffers in three other views. The sign-off view takes the
sign-off's slack less the model's change. The next column also takes off the median model error
of each class from section 2, which adds 0.054 ns of slack at the SRAM functional pins. The
repair view takes the slack that the routed repair itself reads at the fast corner, from
``make hold-triage``, less the model's change. That is the view in which the repair applies its
margin.

.. table:: Total buffers by margin in each view

   ======  ========  ========  ===============  ========
   Margin  Router    Sign-off  Sign-off, less   Repair
   (ns)                        model error
   ======  ========  ========  ===============  ========
   0.000   202       255       169              179
   0.050   489       393       275              391
   0.100   736       614       456              601
   0.125   966       850       665              816
   0.150   1,717     1,581     1,267            1,476
   0.175   3,425     3,364     2,728            2,976
   0.200   7,103     7,207     6,616            6,254
   ======  ========  ========  ===============  ========

At 0.2 ns the views give 6,254 to 7,207 buffers against the 7,639 in the layout. The layout's
475 buffers of the placed steps were inserted on estimated wires, and its routed repair read the
flow's merged constraints rather than each mode's own. Neither is modelled here. From 0.2 to
0.15 ns the count falls by about three quarters, four fifths of the fall at the scan data pins
and most of the rest at D pins. Below 0.125 ns the SRAM pins and D pins hold most of the count.

5 Scan data pins by clock leaf
==============================

Each pair of chain neighbours in the chain file (8 chains, 9,707 pairs) was split by whether the
launching and the capturing register hang on one clock leaf net, the net at their clock pins.
The table below gives each group at the fast corner in capture, in ns. Skew is the capture clock
arrival minus the launch clock arrival less the reconvergence credit, which for one leaf net is
the 5% derate spread of the whole common tree (0.094 ns at the median). The hold time is the
Liberty value of the SCD pin at the pin's slews. The shift figures are the same, and func gives
the same medians within 1 ps, with 101 pairs untimed.

.. table:: Chain neighbours by clock leaf, capture, fast corner

   ====================  ==========  ==========  ========  ========  ===============  ===============
   Group                 Pairs       Skew        Clock to  SCD hold  Slack with       Slack without
                         (buffered)  median      Q median  time      buffers, least,  buffers, least,
                                     (range)               median    p10, median      p10, median
   ====================  ==========  ==========  ========  ========  ===============  ===============
   Same leaf net         4,052       +0.000      0.162     -0.095    0.198, 0.210,    +0.166, +0.182,
                         (1,810)     (-0.003,                        0.230            +0.208
                                     +0.001)
   Different leaf nets   5,655       +0.012      0.159     -0.093    0.201, 0.213,    -0.028, +0.149,
                         (3,905)     (-0.038,                        0.237            +0.192
                                     +0.207)
   ====================  ==========  ==========  ========  ========  ===============  ===============

With one leaf net the skew is zero and the slack without a buffer is the register's own figure:
clock to Q (0.162 ns) less the negative SCD hold time (0.095 ns) less the 0.05 ns uncertainty,
0.206 ns, and about 1 ps of wire, against 0.208 ns measured at the median. That is the 0.2 ns
routed margin itself, so the spread of clock to Q and hold time puts nearly half of these pairs
under it, most of them by less than 0.02 ns, and one ``sg13g2_buf_1`` of 0.048 ns lifts each of
them over. Between two leaf nets the median skew is +0.012 ns, which puts two thirds of the
pairs under 0.2 ns. The one buffer at most scan data pins therefore comes from the margin
against the register's clock to Q and hold time plus the uncertainty, and not from the skew. At
0.15 ns only 601 scan data pins fall short in the router's view, 161 of them with a skew above
0.05 ns at the fast corner in capture.

The buffered D pins whose path stays within one clock edge split in the same way. On one leaf
net (256 pins) the slack without buffers has a median of 0.176 ns and a p10 of 0.171 ns. On two
leaf nets (1,287 pins) the median skew is +0.044 ns, and the slack without buffers has a median
of 0.192 ns and a p10 of 0.137 ns.

6 Fault cases
=============

``make hold-measure-faults`` ran six fault cases: the router's session on the placed database,
which holds no hold buffers, a corner view cut short by ten lines, the early slack rows cut from
one sign-off table, the chain file cut short by three registers, the fast views with
``sg13g2_dlygate4sd3_1`` renamed, and one slack changed in a removal session. Each stopped with
its error.

7 Not measured
==============

The model's error was measured on placement-estimated wires only, since the joined nets have no
extracted wires. On extracted wires it may differ. The slack without buffers was not checked by a
new layout, nor by sign-off on a netlist without buffers. The buffer counts are estimates from
the deficit of each endpoint alone. They do not share a buffer between endpoints, nor count the
buffers that one buffer's delay makes needless on another path. Setup was not timed, and no
count tells whether a margin's buffers would fit the channels. The router's slack matches the
sign-off's only where both time the same endpoint, and port paths in shift do not correlate.

The tables of the run, for every mode and corner, are in ``runs/hold-measure-k10-h.csv``,
generated by the same command.

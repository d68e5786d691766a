..
   ----------------------------------------------------------------------------
   regions-k10-h.rst : density and congestion of the floorplan areas
   ----------------------------------------------------------------------------

=====================================================================
regions-k10-h: density and routing congestion of the floorplan areas
=====================================================================

The macro placement keeps every unit in its own channel or region during global placement, and
the regions are released before the port, tree, repair and hold buffers are added. In the layout
of release 1.4 (run route-k10-h) the south-east of the core, between the graph region and the
register-file band, holds almost no cells. This run measures cell density, hold buffers and
global route use in every area at each stage of that layout, and estimates what a graph region
widened into the free south-east would gain. It changes neither the floorplan nor the flow.

1 Method
========

The figures come from ``make report-regions`` with ``REGIONS_BUILD`` set to the released build,
at commit 0d21257, on four threads, in 23 seconds for the placed, clock tree, global-routed and
routed databases. The build was read in place and every result was written to a build folder of
its own. Its routed database holds 60,724 cells and 7,639 hold buffers, as in run route-k10-h.
The report (``flow/report_regions.tcl``) reads the areas that the macro placement writes, with
their boxes, and gives one table for each database.

A cell counts in the area that holds its centre. Fill and decap cells are left out, and hold
buffers are the cells named ``hold`` and a number. Density is cell area over free site area,
which is the area of the site rows inside the box less the SRAMs, their halos and the hard
placement blockages.

The free south-east is the part of the east region, from the west edge of the graph region to
the east edge of the core, that lies between the top of the register-file band and the top of the
graph region and that no area covers. It is two boxes, 1,491.2 to 2,632.6 um by 102.6 to 561.5 um
below the graph region and 2,632.6 to 2,810.4 um by 102.6 to 604.3 um below the evaluator strip.
The row for everything outside the areas includes it.

Congestion is read on the global router's gcells, 7.2 um square. For each gcell and layer the
usage is the number of global route wires across the gcell's edge on that layer, and the capacity
is the layer's tracks less those that the flow's adjustments (Metal2 65%, Metal3 50%, Metal4 and
Metal5 15%) and the obstructions take, which is what global routing may fill. An area's use of a
layer is the sum of its wires over the sum of its capacity, over the gcells whose centres it
holds. A gcell's use is that of its most used layer, and the counts over 90% and 100% are counts
of gcells. Metal2 keeps 3 to 5 tracks in a gcell, so 4 wires fill it and the 90% count is coarse.

The global-routed database is read as the flow left it. The placed and clock tree databases are
routed globally in the report's own session, with the flow's layers and adjustments and without
timing weights. The routed database still holds the gcell grid of the global routing step, from
before the routed repair added 7,164 hold buffers, so its wires are dropped in the session and its
placement is routed again in the same way. Without timing weights the router puts about 5 points
more of the graph region's wires on Metal3 and 3 fewer on Metal5 than the flow's own route does
(section 3).

The report was checked against other figures of the same build, as follows:

- The placed densities equal those of the flow's placed density report in all ten areas, to the
  0.1% that it prints (graph region 45.4%).
- The count of gcell and layer pairs over 100% in the core equals the router's own count of gcell
  edges over the adjusted capacity at every stage: 36, 42, 47 and 57.
- The hold triage of run route-k10-g counts 3,214 hold buffers in the graph region against 3,198
  here, since it places each buffer by its origin rather than its centre.
- The final database (``REGIONS_STAGES=6_final``), whose metal fill is dropped with the wires,
  gives the same table as the routed one.

``make report-regions-faults`` ran four bad inputs on the global-routed database: the areas file
missing, the register-file band missing from it, an area outside the core, and a routing range
that starts at Metal1. The report stopped with its error on each, as the lines below show.

.. code-block:: text

   [ERROR FLW-0100] missing input: FLOORPLAN_AREAS .../build/regions/faults/floorplan_areas.txt
   [ERROR FLW-0102] no area named "south band" in .../build/regions/faults/no_band.txt
   [ERROR FLW-0102] area "beyond" (3000.00 30.24 3100.00 100.00) matches nothing: it is not a box inside the core
   [ERROR FLW-0104] layer Metal1 has no capacity in the gcell grid

2 Areas of the routed layout
============================

The table below gives the density and hold buffers of each area in the routed layout.

.. table:: Density and hold buffers by area, routed layout

   ====================  ===========  ======  ==========  =======  =======  =====
   Area                  Free site    Cells   Cell area   Density  Hold     Hold
                         (um2)                (um2)                buffers  share
   ====================  ===========  ======  ==========  =======  =======  =====
   Channel S1,S2         97,471       3,097   54,047      55.4%    411      13.3%
   Channel S3,S4         94,781       3,151   53,706      56.7%    407      12.9%
   Channel S5,S6         97,364       3,120   53,616      55.1%    398      12.8%
   Channel S10,CLS       170,236      3,109   52,404      30.8%    480      15.4%
   Channel S8,S9         178,604      3,234   55,189      30.9%    442      13.7%
   Column foot           112,451      1,925   33,686      30.0%    171      8.9%
   Graph region          1,223,514    34,065  589,519     48.2%    3,198    9.4%
   Record pins           27,836       883     15,168      54.5%    177      20.0%
   Evaluator strip       190,660      4,443   107,569     56.4%    1,235    27.8%
   South band            95,456       2,475   52,859      55.4%    629      25.4%
   Free south-east       612,982      439     7,967       1.3%     59       13.4%
   Outside every area    731,922      1,222   18,853      2.6%     91       7.4%
   Core                  3,020,296    60,724  1,086,615   36.0%    7,639    12.6%
   ====================  ===========  ======  ==========  =======  =======  =====

The table below gives the use of each layer, the most used gcell and the gcells over 90% and
100% in the same layout.

.. table:: Global route use by area, routed layout

   ====================  ======  ======  ======  ======  ======  ==========  ==============  =====
   Area                  Gcells  Metal2  Metal3  Metal4  Metal5  Worst       Over 90%        Over
                                                                 gcell                       100%
   ====================  ======  ======  ======  ======  ======  ==========  ==============  =====
   Channel S1,S2         2,200   39.4%   50.7%   15.7%   33.9%   100%        371 (16.9%)     0
   Channel S3,S4         2,100   44.4%   53.4%   19.5%   34.1%   100%        365 (17.4%)     0
   Channel S5,S6         2,200   42.3%   49.4%   19.9%   32.0%   100%        388 (17.6%)     0
   Channel S10,CLS       3,500   30.3%   46.7%   14.5%   30.4%   100%        451 (12.9%)     0
   Channel S8,S9         3,800   34.9%   41.0%   18.0%   26.3%   100%        484 (12.7%)     0
   Column foot           2,200   27.0%   41.4%   15.0%   25.7%   100%        240 (10.9%)     0
   Graph region          23,691  55.5%   46.3%   44.1%   22.6%   300%        6,655 (28.1%)   4
   Record pins           485     35.8%   40.6%   13.7%   17.0%   100%        76 (15.7%)      0
   Evaluator strip       3,576   55.5%   34.3%   41.9%   5.1%    100%        803 (22.5%)     0
   South band            1,830   29.7%   44.8%   11.5%   27.3%   100%        238 (13.0%)     0
   Free south-east       11,856  11.0%   3.6%    8.0%    0.7%    100%        101 (0.9%)      0
   Outside every area    52,848  21.5%   6.0%    14.8%   2.2%    200%        1,677 (3.2%)    46
   Core                  98,430  39.7%   34.7%   27.6%   14.0%   300%        11,748 (11.9%)  50
   ====================  ======  ======  ======  ======  ======  ==========  ==============  =====

3 Graph region by stage
=======================

The table below gives the graph region's figures at each stage. The global-routed figures are
those of the flow's own route, and the others those of the report's session.

.. table:: Graph region by stage

   ============  ======  =======  =======  ======  ======  ======  ======  ========  =====
   Stage         Cells   Density  Hold     Metal2  Metal3  Metal4  Metal5  Over 90%  Over
                                  buffers                                            100%
   ============  ======  =======  =======  ======  ======  ======  ======  ========  =====
   Placed        30,015  45.4%    0        56.3%   45.9%   42.8%   21.6%   6,805     1
   Clock tree    30,802  46.0%    43       55.8%   46.2%   43.4%   22.3%   6,669     2
   Global route  30,941  46.1%    74       54.4%   41.0%   43.6%   25.5%   6,611     1
   Routed        34,065  48.2%    3,198    55.5%   46.3%   44.1%   22.6%   6,655     4
   ============  ======  =======  =======  ======  ======  ======  ======  ========  =====

Nearly all of the graph region's hold buffers come with the routed repair. They raise its density
from 46.1% to 48.2%, but between the placed and routed layouts, both routed in the same way, the
use of every layer changes by 1.3 points or less.

4 Reading
=========

The graph region is not denser than the other areas. At 48.2% it lies below the channels of the
first column (55.1 to 56.7%), the evaluator strip (56.4%), the south band (55.4%) and the record
pins (54.5%), and above the channels and foot of the second column (30.0 to 30.9%). It is filled
evenly, at 47.3 to 49.6% in each quarter of its height (section 5).

The graph region is the most crowded area on Metal2 and Metal4, at 55.5% and 44.1% against 55.5%
and 41.9% in the evaluator strip, and 28.1% of its gcells are over 90%, against 22.5% in the
evaluator strip and 12.7 to 17.6% in the channels. On Metal3 the channels of the first column are
fuller (49.4 to 53.4% against 46.3%). The middle of the region is the most crowded part. The
second quarter from the top uses 61.9% of Metal2 and 51.4% of Metal4, and the top quarter, below
the SRAMs, 46.2% and 33.0%. Only 4 of its gcells are over 100%. Of the 50 in the core, 45 lie
in the 40 um gap between the two SRAM columns beside stages 6 and 7 (x 723.6 to 759.6 um, y
190.8 to 248.4 um), all but one on Metal2, and one lies in the gap west of the graph region.

The graph region holds the most hold buffers, 3,198 of the 7,639, but at 9.4% of its cells one of
the lowest shares. The evaluator strip (27.8%), the south band (25.4%) and the record pins (20.0%)
have the highest.

The free south-east is 612,982 um2 of free site area, 20.3% of the core's 3,020,296 um2, and
holds 439 cells of 7,967 um2, so it is 1.3% dense. Its wires use 11.0% of Metal2 and 8.0% of
Metal4. Its part below the evaluator strip (89,207 um2) holds 23 cells. A query of the routed
database by cell name, which is not part of the report, sorts the 439 cells as follows: 59 hold
buffers, 75 other cells of the repair steps, 20 clock tree buffers, 63 cells of the pixel input and 3 of the
SRAM checkers, which have no region of their own, 6 cells of the register file, and 213 logic
cells named by synthesis.

5 A wider graph region
======================

The macro placement sets the graph region's bottom edge from the graph builder's planned area
(673,124 um2), at the east region's plan density of 0.55 over the region's width of 1,141.4 um.
To estimate lower densities, the routed layout was reported again with the graph region cut into
four bands and the free space below it cut at the bottom edges that plan densities of 0.50, 0.45
and 0.40 would give. The command was ``make report-regions REGIONS_BUILD=... REGIONS_STAGES=5_route
REGIONS_AREAS=runs/regions-k10-h-areas.txt``, and the boxes are in that file. A region of a given
plan density then holds the graph region's cells and those already in the bands that it takes in.

Its use of a layer is given as a range. The lower figure spreads the same wires over the larger
capacity. The upper one lengthens the graph region's wires by the square root of the area ratio,
as the wires of a unit spread evenly over a larger area grow, and keeps the wires already in the
added bands. The table below gives the estimates.

.. table:: Graph region at lower plan densities, estimated from the routed layout

   ====================  ===========  ==========  =======  =============  =============
   Plan density          Bottom edge  Free site   Density  Metal2 use     Metal4 use
                         (um)         (um2)
   ====================  ===========  ==========  =======  =============  =============
   0.55 (as built)       561.5        1,223,515   48.2%    55.5%          44.1%
   0.50                  454.3        1,345,904   44.2%    51.2 to 53.7%  40.9 to 42.9%
   0.45                  323.2        1,495,492   39.9%    47.1 to 51.9%  37.5 to 41.4%
   0.40                  159.4        1,682,471   35.5%    43.0 to 49.9%  34.1 to 39.6%
   0.385 (to the band)   102.6        1,747,289   34.2%    41.7 to 49.3%  33.0 to 39.0%
   ====================  ===========  ==========  =======  =============  =============

Widening the graph region into the free south-east would lower its density in proportion to the
added area, since placement spreads a unit evenly over its region. At a plan density of 0.45 the
density would fall from 48.2% to about 39.9%, and to about 34% where the region meets the band.
Congestion would fall less. At 0.45 the use of Metal2 would fall from 55.5% to 47 to 52% and
that of Metal4 from 44.1% to 37.5 to 41.4%. The gcells over 100% would hardly change, since the
graph region has 4 and the 45 in the gap between the SRAM columns lie outside it.

The following would move with it:

- The graph builder's cells spread up to 459 um further south. The label and record SRAMs stay at
  the north edge, so the furthest cells would lie up to 1,531 um below them instead of 1,072 um,
  and the wires to the SRAM pins and of the label loop, which closes in one cycle, would lengthen.
  Their slack was not estimated. The functional setup slack of run route-k10-h is +0.997 ns.
- The graph builder's clock tree and its scan chains, which are stitched by location after global
  placement, would cover the larger area.
- The 439 cells now in the free south-east would lie inside the region.
- The evaluator strip and the south band keep their boxes, and the 89,207 um2 below the evaluator
  strip stay free unless the evaluator strip is sized at a lower density as well.
- The macro placement sizes the graph region, the evaluator strip and the south band at one plan
  density. A lower one for the graph region alone is a change of the flow's settings, which was
  not made. The placement's fit check admits plan densities down to 0.385, where the region meets
  the band.

6 Not run
=========

No layout was built with a wider graph region, so every figure of section 5 is an estimate from
the routed layout of run route-k10-h. Congestion is that of global routing. The use of the
detailed route's tracks in each gcell was not measured, and the routed figures come from a global
route of the routed placement without timing weights. Timing of a wider region was not estimated.

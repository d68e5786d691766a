..
   ----------------------------------------------------------------------------
   index.rst : list of the block's documents
   ----------------------------------------------------------------------------

=====================
Aralia-SRC documents
=====================

Aralia-SRC is the skeleton-graph rule checker of a bare-board optical inspection processor, one
for each of its four line-scan cameras. It thins the binarized conductors and spaces of two pixels
a cycle to skeletons that keep their half-width, labels the skeleton branches as the lines stream
in, and reports every branch that breaks a width, space, spur or break limit as a 64-bit record.
It is built in IHP SG13G2 for a 117.5 MHz pixel clock.

The documents of the block are listed below.

.. table:: Documents

   ==================================================  ==========================================
   Title                                               Content
   ==================================================  ==========================================
   *Aralia-SRC skeleton rule checker interface*        ports, formats, processing, registers,
                                                       resets and test modes
   *Aralia-SRC architecture*                           units, pipeline, clocking, floorplan,
                                                       power grid and budgets
   *Aralia-SRC chip integration notes*                 ports by edge, supply taps, clocks,
                                                       resets, scan and hand-off views
   *Aralia-SRC test plan*                              test cases, testbench runs, assertions
                                                       and own checks
   *Aralia-SRC design review*                          review findings, fixes and covering runs
   ==================================================  ==========================================

..
   ----------------------------------------------------------------------------
   place-k8.rst : placed timing at the chosen K
   ----------------------------------------------------------------------------

=================================
place-k8: placement at K = 8
=================================

Synthesis, floorplan and global placement at K = 8 from commit 43401cb, after the graph builder's
timing fix. The count below comes from a second synthesis with the same settings that keeps each
unit's module, so every cell carries its unit's name.

.. table:: Logic cells by unit

   ==================  ===================  ===========
   Instance            Module               Logic cells
   ==================  ===================  ===========
   ``u_clock``         clock_control        24
   ``u_input``         pixel_input          448
   ``g_stage[0..7]``   thin_stage           5,005 (604 to 636 each)
   ``u_classifier``    skeleton_classifier  640
   ``u_graph``         graph_builder        24,850
   ``u_evaluator``     rule_evaluator       2,139
   ``u_csr``           ahb_csr              1,332
   ``u_bist``          mbist_sequencer      251
   ``g_check[*]``      mbist_checker        444
   top level           aralia_src           77
   Total                                    35,210
   ==================  ===================  ===========

The outline was derived from the measured area as below.

.. code-block:: text

   outline: SRAM area               1540599 um2
   outline: cell area                687923 um2
   outline: scan swap,  8734 flops     126776 um2
   outline: tree and repair          146646 um2 (18% of cells)
   outline: placed area             2501943 um2
   outline: core at 56.0%           4467756 um2, 2586.72 x 1727.46 um
   outline: die                  2647.20 x 1787.94 um

The placed design holds 44,182 instances at 54.1% of the core, with the 11 SRAMs in three columns
(stages 1 to 4 down the first, 5 to 8 up the second, the classifier and label SRAMs facing the
record SRAM in the third). Channel densities are under 60%.

.. table:: Placed slack, ideal clocks

   =======  =========  =========  ==================================================================
   Mode     WNS (ns)   TNS (ns)   Worst path
   =======  =========  =========  ==================================================================
   func     +0.457     0.000      ``u_graph.label_ram_read_q[6]`` to ``u_graph.s4_lookup_left[1]``,
                                  19 levels
   shift    +0.671     0.000      ``pix_rst_n`` to ``u_classifier.out_pixels[47]`` reset pin
   capture  +0.397     0.000      ``scan_en`` to ``g_stage[5]`` SRAM ``B_MEN``, 9 levels
   =======  =========  =========  ==================================================================

This meets the RTL-freeze bar (func WNS no worse than -0.43 ns). Not run here: hold, the fast
corner, the clock tree and scan stitching, which the full pass takes on.

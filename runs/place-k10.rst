..
   ----------------------------------------------------------------------------
   place-k10.rst : first placed timing
   ----------------------------------------------------------------------------

====================================
place-k10: first placement at K = 10
====================================

The netlist of run synth-k10 was floorplanned (core 2,759.5 x 1,840.9 um at 56%, die 2,820.0 x
1,901.3 um), the scan flops swapped in (8,984 flops), and the design placed globally at 54.5%
utilization. Timing was read at the slow corner with ideal clocks.

.. table:: Placed slack

   =======  =========  =========
   Mode     WNS (ns)   TNS (ns)
   =======  =========  =========
   func     -0.990     -12.454
   shift    -0.158     -1.102
   capture  -0.158     -1.102
   =======  =========  =========

The func misses all started at the label memory's read register and ended at the next labels of
the graph builder, through the merge-table search and its corrections in the same cycle:

.. code-block:: text

   u_graph.label_ram_read_q[2] -> u_graph.s4_next_right[0..6]   33 levels  -0.99 ns
   u_graph.label_ram_read_q[2] -> u_graph.s4_next_left[*]       33 levels  -0.80 ns
   u_graph.line_phase[1] -> g_pool[1].u_pool.close_phase        42 levels  +0.50 ns

The shift and capture misses ran from ``pix_rst_n`` to the merge-table registers' reset pins
through 44 buffers, since the reset synchronizers are bypassed in the test modes.

The fix was made in the RTL. The merge-table search now ends in a register, and a new stage applies
the merges made since the lookup, so the label loop stays a one-cycle selection. The close search
reads a per-label age instead of comparing line phases. Data registers of the graph builder lost
their resets, which cut its reset flops from 1,847 to 682. The result is run place-k8.

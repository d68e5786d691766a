..
   ----------------------------------------------------------------------------
   synth-k10.rst : first synthesis and the choice of K
   ----------------------------------------------------------------------------

=======================================
synth-k10: first synthesis, choice of K
=======================================

The first synthesis of the whole RTL ran at the planned K = 10, with the flow's constraints at
8.51 ns, registers kept as written and no scan. It was made from the working tree before commit
3d16a5e, with the graph builder before its timing fix.

Logic cells are counted as the sign-off counts them, without buffers, tie cells and SRAMs. In
this run combinational cells carried no unit name in the flat netlist, so they are counted under
the top, and the units show their registers only.

.. code-block:: text

   unit                  logic cells  cell area um2  SRAMs  SRAM area um2
   g_stage[0]                    204           9994      1         150650
   ...                                                    (ten stages alike)
   (top)                       27497         259527      0              0
   u_graph                      5105         245456      2         184748
   u_evaluator                  1131          55098      0              0
   u_csr                         538          26283      0              0
   total                       36732         706777     13        1841900

Each stage synthesized alone came to 624 to 655 logic cells, far below the plan's 1,700. The graph
builder alone came to about 24,000, against the plan's 6,500, because its two 64-entry merge
tables take about 10,000 cells and its per-label state in the label pools about 7,800. The total
of 36,732 at K = 10 is already above the planned 31,000, and each stage adds about 630 cells, so
the K in the allowed range of 8 to 12 that comes nearest 31,000 is K = 8 (35,210 in run
place-k8_). K = 8 reduces strokes up to 9 pixels wide, and the SRAM count is 11.

.. _place-k8: place-k8.rst

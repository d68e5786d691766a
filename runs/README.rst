..
   ----------------------------------------------------------------------------
   README.rst : table of runs
   ----------------------------------------------------------------------------

===============
Aralia-SRC runs
===============

Each run that decided something has a short record beside this table. Slack is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty, from the mode's own
constraints. Placement runs use ideal clocks. Area is the logic cell area without SRAMs, and
the cell count is logic cells without buffers and ties. The commit names the sources that the
run was made from.

.. table:: Runs

   ===================  =======  ============  ==========  ==========  ========  =======  =====  ==========  ============  ==========================
   Run                  K        Stage         func WNS    func TNS    Hold      Over-    DRC    Cells       Cell area     Commit
                                               (ns)        (ns)        (ns)      flow                        (um2)
   ===================  =======  ============  ==========  ==========  ========  =======  =====  ==========  ============  ==========================
   synth-k10_           10       synthesis     n/a         n/a         n/a       n/a      n/a    36,732      706,777       before 3d16a5e
   place-k10_           10       global place  -0.990      -12.454     not run   n/a      n/a    36,732      706,777       before 3d16a5e
   place-k8_            8        global place  +0.457      0.000       not run   n/a      n/a    35,210      682,237       43401cb
   ===================  =======  ============  ==========  ==========  ========  =======  =====  ==========  ============  ==========================

.. _synth-k10: synth-k10.rst
.. _place-k10: place-k10.rst
.. _place-k8: place-k8.rst

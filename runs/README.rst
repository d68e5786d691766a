..
   ----------------------------------------------------------------------------
   README.rst : table of runs
   ----------------------------------------------------------------------------

===============
Aralia-SRC runs
===============

Each run that decided something has a short record beside this table. Slack is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.26 ns setup uncertainty, from the mode's own
constraints. Placement runs use ideal clocks. Routed runs are timed on extracted wires, and the
hold column gives the worst hold slack over every mode and corner. Overflow is the share of the
die above the capacity that detailed routing can fill after global routing. The sign-off row
gives the sign-off command's own figures, with cell area including scan, tree and repair
cells. Runs route-k10-a and route-k10-b ran only the slack, electrical and clock checks of the
sign-off, and their cell area is the routed standard cell area by the project's utilization
script. Area is the logic cell area without SRAMs, and
the cell count is logic cells without buffers and ties. The commit names the sources that the
run was made from. Run eco-k10-a is the ECO of release 1.2 on the routed database that the same make
built as in route-k10-f. It routes only the changed nets, so it has no overflow figure, and its
cell count comes from the synthesis of the fixed RTL. Run route-k10-g is release 1.3, a new layout
on the floorplan and pins of release 1.2. Runs route-k10-i to route-k10-k are development layouts
of release 1.5 from the clock tree on, timed by the sign-off's timing checks alone; the row of
route-k10-j gives its second build and that of route-k10-k its build k2, which release 1.5 keeps.
Run route-k10-n holds four development builds of release 1.6, new from synthesis; its row gives
build n4, whose layout release 1.6 (run route-k10-o) repeats byte for byte. Run route-k10-p holds six
development builds of release 1.7; its row gives build p6, on whose recipe release 1.7 (run
route-k10-q) is built. The overflow of runs route-k10-p and route-k10-q was not measured.

.. table:: Runs

   ===================  =======  ============  ==========  ==========  ========  =======  =====  ==========  ============  ==========================
   Run                  K        Stage         func WNS    func TNS    Hold      Over-    DRC    Cells       Cell area     Commit
                                               (ns)        (ns)        (ns)      flow                        (um2)
   ===================  =======  ============  ==========  ==========  ========  =======  =====  ==========  ============  ==========================
   synth-k10_           10       synthesis     n/a         n/a         n/a       n/a      n/a    36,732      706,777       before 3d16a5e
   place-k10_           10       global place  -0.990      -12.454     not run   n/a      n/a    36,732      706,777       before 3d16a5e
   place-k8_            8        global place  +0.457      0.000       not run   n/a      n/a    35,210      682,237       43401cb
   route-k8-a_          8        routed        -0.403      -0.715      -1.304    1.6%     0      n/a         n/a           7159d92 RTL, earlier flow
   route-k8-b_          8        routed        +0.382      0.000       -0.096    1.5%     0      n/a         n/a           18ed6ad
   route-k8-c_          8        sign-off      -0.136      -0.826      +0.002    n/a      clean  34,778      917,580       18ed6ad
   route-k10-a_         10       sign-off      +1.142      0.000       +0.079    0.0%     0      35,268      1,009,931     8037264
                                 (3 checks)
   route-k10-b_         10       sign-off      +0.817      0.000       +0.126    0.0%     0      35,268      1,012,493     b98ef21
                                 (3 checks)
   route-k10-c_         10       sign-off      +0.895      0.000       +0.091    0.0%     clean  37,709      1,066,900     fa5a2e4
   route-k10-d_         10       sign-off      +1.037      0.000       +0.074    0.0%     0      37,709      n/a           bce05d8
                                 (4 checks)
   route-k10-e_         10       sign-off,     +0.657      0.000       +0.125    0.0%     clean  37,723      1,057,313     61e2cc4
                                 release
   route-k10-f_         10       sign-off,     +0.657      0.000       +0.125    0.0%     clean  37,723      1,057,313     c394af8
                                 release 1.1
   eco-k10-a_           10       ECO,          +0.657      0.000       +0.121    n/a      clean  37,916      1,057,343     3133ce1
                                 sign-off,
                                 release 1.2
   route-k10-g_         10       sign-off,     +0.997      0.000       +0.051    0.0%     clean  39,629      1,086,615     28700a8
                                 release 1.3
   route-k10-h_         10       sign-off,     +0.997      0.000       +0.051    0.0%     clean  39,629      1,086,615     ffea5d6
                                 release 1.4
   route-k10-i_         10       routed,       +0.333      0.000       +0.094    n/a      n/a    39,629      n/a           d138b6d
                                 timing only
   route-k10-j_         10       routed,       +0.484      0.000       +0.085    n/a      n/a    39,629      n/a           8a54457
                                 timing only
   route-k10-k_         10       routed,       +0.843      0.000       +0.048    n/a      n/a    39,629      n/a           b9e4c31
                                 timing only
   route-k10-l_         10       sign-off,     +0.843      0.000       +0.048    0.0%     clean  39,629      1,023,924     2174695
                                 release 1.5
   route-k10-m_         10       sign-off      +0.906      0.000       +0.048    0.0%     clean  39,629      1,023,581     2405756
   route-k10-n_         10       routed,       +0.950      0.000       +0.093    n/a      n/a    38,884      n/a           5e92a3b
                                 timing only
   route-k10-o_         10       sign-off,     +0.950      0.000       +0.093    0.0%     clean  38,884      1,029,830     ddbf740
                                 release 1.6
   route-k10-p_         10       routed,       +0.883      0.000       +0.069    n/a      n/a    38,750      n/a           5eba6a9
                                 timing only
   route-k10-q_         10       sign-off,     +0.883      0.000       +0.069    n/a      clean  38,750      1,028,718     dfdef2e
                                 release 1.7
   ===================  =======  ============  ==========  ==========  ========  =======  =====  ==========  ============  ==========================

.. _route-k10-a: route-k10-a.rst
.. _route-k10-b: route-k10-b.rst
.. _route-k10-c: route-k10-c.rst
.. _route-k10-d: route-k10-c.rst
.. _route-k10-e: route-k10-e.rst
.. _route-k10-f: route-k10-f.rst
.. _eco-k10-a: eco-k10-a.rst
.. _route-k10-g: route-k10-g.rst
.. _route-k10-h: route-k10-h.rst
.. _route-k10-i: route-k10-i.rst
.. _route-k10-j: route-k10-j.rst
.. _route-k10-k: route-k10-k.rst
.. _route-k10-l: route-k10-l.rst
.. _route-k10-m: route-k10-m.rst
.. _route-k10-n: route-k10-n.rst
.. _route-k10-o: route-k10-o.rst
.. _route-k10-p: route-k10-p.rst
.. _route-k10-q: route-k10-q.rst
.. _synth-k10: synth-k10.rst
.. _place-k10: place-k10.rst
.. _place-k8: place-k8.rst
.. _route-k8-a: route-k8-a.rst
.. _route-k8-b: route-k8-b.rst
.. _route-k8-c: route-k8-c.rst

The mutant rounds at K = 10 are recorded in ``mutants-k10.rst``. The hold buffers of run route-k10-g, which run route-k10-h repeats, are broken down in
``hold-triage-k10-g.rst``, and their hold slack without them, with the buffers that each routed
margin would need, in ``hold-measure-k10-h.rst``. The density, hold buffers and global route use
of each floorplan area of run route-k10-h, with an estimate of a wider graph region, are given in
``regions-k10-h.rst``. The hold buffers of run route-k10-m are broken down in
``hold-triage-k10-m.csv`` and in section 5 of its record, and those of run route-k10-o in
``hold-triage-k10-o.csv`` and in section 5 of its record. Those of run route-k10-q are in
``hold-triage-k10-q.csv`` and in section 5 of its record.

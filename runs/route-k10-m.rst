..
   ----------------------------------------------------------------------------
   route-k10-m.rst : violation interface clocking and repair references
   ----------------------------------------------------------------------------

=====================================================================
route-k10-m: violation interface clocking and the repair's references
=====================================================================

This run is one development build from the clock tree step on, on the synthesis, floorplan and
placement of release 1.5 (run route-k10-l), at six threads. It was timed by ``signoff run
--only timing`` and by ``signoff run --only power`` for both workloads, at commit 1749d8e. The
clock-tree database of the build is byte for byte that of release 1.5 (its checksum in the flow
log is the same), so every change below lies in the routed repair. The build took 12 minutes to
the routed database. It was built again with the interface branch step (commit 347b38c), and
its routing step once more with the routed wires passed to the timer through a parasitics file
(the commit of this record). Both gave the same clock-tree and routed databases by checksum, so
the figures below stand for this commit.

1 Diagnosis
===========

The functional setup of release 1.5, +0.843 ns, was set by the 60 paths from ``m_axis_tready``
into the violation FIFO's output word. The clock arrivals below were read with the sign-off's own
parasitics of release 1.5 at the slow corner. The reference is the register that the
constraints take for the port budgets, and the FIFO registers are the output word, the valid
flag and the read, write and count pointers. For a group of registers the early figure is the
earliest and the late figure the latest.

.. table:: Clock arrivals in func mode at the slow corner, release 1.5, in ns

   ======================================  =======  ==============  =======
   Registers                               Early    Mid             Late
   ======================================  =======  ==============  =======
   Reference (a merge table register)      2.586    2.724           2.861
   Mean of the ``pix_clk`` registers                2.724
   FIFO output word, 58 registers          2.537    2.672 to 2.714  2.851
   FIFO valid and pointers, 13 registers   2.537    2.671 to 2.698  2.835
   ======================================  =======  ==============  =======

The FIFO's registers are therefore clocked within 0.05 ns of the reference already, and not
0.6 ns apart. The worst path launches from the reference's late arrival, 2.861 ns, and is
captured on the early arrival of ``out_word[46]``, 2.565 ns. Of the 0.30 ns between them, 0.03 ns
is the registers' offset and 0.27 ns is the 5% derate on both clock paths, for which an input
delay with a reference pin gets no common-path credit. Timed with its own capture register as
the reference, the same path gained only 0.024 ns (+0.867 ns). No place on the tree can win
that 0.27 ns back.

The data path held a hold buffer, ``hold77795`` (0.156 ns at the slow corner), put in by the
routed repair. Sign-off reads the input's hold at +0.219 ns in shift mode at the fast corner
with that buffer. The routed repair chose its port references on a design without wires: the
router's extraction reaches the timer only through a parasitics file, so when the repair scenes
read the constraints the timer had no wires. In shift
mode the repair's clock arrivals of the six registers that ``test_clk`` clocks directly were then
those below, against sign-off's.

.. table:: Arrivals of the test control registers in shift mode at the fast corner, in ns

   =================================  ================  ================  ==========
   Registers                          Repair, no wires  Repair, on wires  Sign-off
   =================================  ================  ================  ==========
   Shift phase counter                0.924             1.039             1.032
   Fabric reset synchronizer          0.698             0.858             0.856
   Pixel reset synchronizer           0.566             0.947             0.960
   Mean                               0.729             0.948             0.949
   Reference chosen                   fabric            pixel             pixel
   =================================  ================  ================  ==========

The repair took the fabric reset synchronizer as the reference, 0.09 ns ahead of sign-off's
pixel one with wires (design review, row I5), padded ``m_axis_tready`` against a hold slack it
read too small, and the functional paths paid the buffer in setup. The references of the repair
after the tree and after global routing, on placement wires, were already sign-off's.

2 Changes
=========

- The repair scenes extract the routed wires and read them back as a parasitics file before the
  constraints are read, and log the reference of each clock that times the data ports
  (``flow/mode_scenes.tcl``).
- After the tree, the registers that take ``m_axis_tready`` and those that drive ``m_axis_tdata``
  and ``m_axis_tvalid`` are found from the ports by query and brought to the mean arrival of the
  pixel registers, each leaf of them that lies more than 0.09 ns early on a branch buffer of its
  own (``flow/clock_branches.tcl``). On this placement they sit at 2.628 ns against 2.606 ns, so
  no leaf is branched and the tree is unchanged. With the target raised by 0.2 ns in one trial
  run of the clock tree step, not kept, all 14 leaves were branched and ended at 2.769 ns against
  2.806 ns. The step is there for the next netlist, whose tree may leave them anywhere within
  the tree's skew bound of 0.25 ns.

The routed repair's log now shows the references below. The shift one is on the same clock net
as sign-off's ``stage2_q``, and the repair reads it at 0.947 ns at the fast corner, against
0.960 ns at sign-off. The 0.013 ns left is the difference between the router's extraction and
sign-off's, and the shift mode's reference is otherwise sign-off's.

.. code-block:: text

   mode_scenes: func pix_clk reference u_graph.g_table[0].u_merge_table.used[15]$_DFFE_PP0P_/CLK
   mode_scenes: func hclk reference u_csr.write_index_q[4]$_DFF_PP0_/CLK
   mode_scenes: shift test_clk reference u_clock.u_pix_reset_sync.stage1_q$_DFF_PN0_/CLK
   mode_scenes: capture test_clk reference g_stage[8].u_thin.u_window.stored_layer[11]$_DFFE_PP_/CLK
   clock_branches: violation interface 71 registers on 14 leaves, 0 branched, 0 delay cells, at 2.628 ns against 2.606 ns

3 Results
=========

The figures below come from ``signoff run signoff/aralia_src.toml --only timing -j 6`` on this
build and from the sign-off of run route-k10-l, and the power from ``--only power`` for each
workload. The hold buffers are the repair's ``hold`` cells in the routed DEF. Setup is at the
slow corner and hold at the fast corner.

.. table:: Release 1.5 against this build

   ======================================  ===========  ================
   Figure                                  route-k10-l  route-k10-m     
   ======================================  ===========  ================
   Setup, func (ns)                        +0.843       +0.906
   Setup, paths from m_axis_tready (ns)    +0.843       +0.931
   Setup, m_axis outputs (ns)              +2.774       +2.775
   Setup, shift / capture (ns)             +2.172 /     +2.207 /
                                           +1.545       +1.546
   Hold, worst (ns)                        +0.048       +0.048
   Hold, m_axis_tready, shift (ns)         +0.219       +0.137
   Hold, m_axis outputs, func (ns)         +0.195       +0.188
   Hold buffers                            712          664
   Hold buffers of the routed repair       519          471
   Functional power (mW)                   157.32       157.32
   Shift power (mW)                        24.40        24.40
   Clock-pin slew (ps)                     90.7         90.7
   Port register spread (ns)               0.294        0.295
   ======================================  ===========  ================

The hold buffer on ``m_axis_tready`` is gone, and the input's paths gained 0.088 ns. The
functional setup is now set by a graph builder path, ``age[61][1]`` to ``release_label[2]`` in
merge table 0, at +0.906 ns, the same figure as in release 1.5, since the layout before routing
is unchanged. The worst hold is still the status acknowledge crossing in the test modes,
+0.048 ns, and every timing check passed.

4 Whole sign-off from a clean clone
===================================

The layout was then built again by ``make signoff TOOL_THREADS=8`` in a clean clone of commit
2405756, with an empty build folder, in 74 minutes. The clone lies outside the project's parent
folder, so the lock check had nothing to compare. The flow's stage report of that commit reads
its constraints after the wires, and now gives ``s_axis_tdata[0]`` +0.097 ns of shift hold
against sign-off's +0.096 ns, where it gave -0.028 ns before. The synthesized netlist and placed
DEF equal those of release 1.5, and the routed DEF equals the build above byte for byte at 8
threads against 6. The sign-off gave the lines below.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 511 s
   PASS  slack        57 of 57 items passed, 791 s
   PASS  lvs          12 of 12 items passed, 1868 s
   PASS  mutants      2 of 2 items passed, 2065 s
   PASS  drc          3 of 3 items passed, 2359 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aralia_src-workload: 31 passed; not applicable: lock, rebuilt, levels
   check_shift_edges: slow pass, closest groups 9.402 ns apart
   check_shift_edges: fast pass, closest groups 9.683 ns apart
   check_spare_list: pass, build/scripts/spare_cells.csv equals runs/spare_cells.csv

Power and IR of the shift workload passed, and every check of the project, the hand-off views
with their read-back and the exit criteria passed, so the ``make`` ended with status 0. The
figures of the whole sign-off are given below.

.. table:: Whole sign-off, release 1.5 against this layout

   ======================================  ==============  ==============
   Figure                                  route-k10-l     route-k10-m
   ======================================  ==============  ==============
   Setup, func / shift / capture (ns)      +0.843 /        +0.906 /
                                           +2.172 /        +2.207 /
                                           +1.545          +1.546
   Hold (ns)                               +0.048          +0.048
   Placed cells                            54,396          54,349
   Cell area (um2)                         1,023,924       1,023,581
   Utilization                             56.2%           56.2%
   Wire (um)                               4,244,905       4,244,415
   Functional power (mW)                   157.32          157.32
   Shift power (mW)                        24.40           24.40
   IR, VDD, functional / shift             0.881% /        0.881% /
                                           0.146%          0.146%
   Clock-pin slew (ps)                     90.7            90.7
   Port register spread (ns)               0.294           0.295
   Shift edges, slow / fast (ns)           9.403 / 9.684   9.402 / 9.683
   ======================================  ==============  ==============

5 Hold margin of this layout
============================

``make hold-triage`` on the build of section 4 breaks down the 664 hold buffers (table in
``runs/hold-triage-k10-m.csv``): 338 on SRAM functional pins, 117 on output ports, 113 on register
D pins, 91 on SRAM BIST pins and 5 on scan data pins; 102 after the tree, 91 after global routing
and 471 in the routed repair. The repair's hold slack minus sign-off's at the fast corner, where
the repair reads under 0.4 ns, is given below by endpoint class.

.. table:: Repair slack minus sign-off slack at the fast corner, repair slack under 0.4 ns

   ===============================  ======  ========  ========  ========
   Endpoint class                   Count   Mean      p99.9     Max
   ===============================  ======  ========  ========  ========
   Scan data from a chain register  28,422  +0.005    +0.039    +0.065
   Register D                       19,625  +0.007    +0.066    +0.071
   SRAM functional pin              1,126   +0.006    +0.049    +0.049
   SRAM BIST pin                    1,306   +0.008    +0.050    +0.050
   Port paths, any repair slack     10,243  -0.018    +0.055    +0.104
   ===============================  ======  ========  ========  ========

Every register and SRAM class stays under the routed margin of 0.08 ns, the worst at +0.071 ns on
register D pins of stage 8's window (a stage 7 output read 0.07 ns wide of sign-off), so the
margin derived in release 1.5 holds for this layout and is kept. The widest port paths are those
of ``scan_en`` in capture, where the repair reads 0.11 ns less slack than sign-off, the safe side.

6 Not done
==========

- No ECO was needed, and none was run.
- This layout is not a release. Its RTL is that of release 1.5, and review row R8 stays open
  (design review, section 11), so the ``free_ends`` case fails on it as on release 1.5.

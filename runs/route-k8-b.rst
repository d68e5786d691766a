..
   ----------------------------------------------------------------------------
   route-k8-b.rst : SRAM branch built as a tree, balanced chains
   ----------------------------------------------------------------------------

==================================================
route-k8-b: SRAM branch built as a tree of its own
==================================================

This run starts from commit 5bc2bd6, whose group table balances the shift
groups. The chains were stitched at 1,119, 1,120, 1,083, 1,083, 1,083, 1,083,
1,078 and 1,079 registers, a spread of 3.8%. The SRAM clock pins were held off
the register trees while they were built, then joined under a root buffer
beside the clock multiplexer and given a tree of their own by the tree
builder, which leaves the register trees as they stand. One delay cell ahead
of the root set the offset.

.. code-block:: text

   clock_branches: 44 SRAM clock pins, 1 delay cells, registers at 2.566 ns, SRAMs at 1.998 ns, offset 0.568 ns

Global routing left 1.5% of the die above the capacity that detailed routing
can fill, at the mouth of the gap between the first two columns. Detailed
routing ended with no violation.

.. table:: Routed slack, extracted, runs route-k8-a and route-k8-b

   =======  ======  ==============  ==============  ==============  ==============
   Mode     Corner  Setup WNS a     Setup WNS b     Hold WNS a      Hold WNS b
                    (ns)            (ns)            (ns)            (ns)
   =======  ======  ==============  ==============  ==============  ==============
   func     slow    -0.403          +0.382          -0.230          +0.229
   func     fast    +2.211          +2.860          -0.214          -0.006
   shift    slow    +0.202          +0.817          -1.188          +0.212
   shift    fast    +2.445          +3.333          -1.304          -0.096
   capture  slow    -0.366          -0.164          -1.008          +0.229
   capture  fast    not read        +2.962          not read        -0.006
   =======  ======  ==============  ==============  ==============  ==============

The SRAM pins now arrive within 0.48 ns of each other (1.85 to 2.34 ns at the
slow corner in func), 0.63 to 0.74 ns ahead of the mean register of each
group. The group means lie within 0.11 ns of each other at both corners, and
the shift edges of neighbouring groups are at least 8.90 ns apart at the slow
corner and 9.28 ns at the fast one.

Three kinds of miss were left. In capture, ``scan_en`` reached the write and
read enables of two stage SRAMs 0.16 ns late, since the early SRAM clock takes
0.7 ns from that path. At the fast corner, the functional inputs missed hold
by up to 0.10 ns in shift mode, where the port budget counts from the six
test control registers, and one chain link missed by 6 ps. The router's own
extraction read these paths with slack, and the estimates before routing
read the clock trees 10 to 20% slower than extraction. The fix that followed
is a repair on the extracted wires after detailed routing, with a margin of
0.2 ns for setup and hold (run route-k8-c).

..
   ----------------------------------------------------------------------------
   mutant-proofs-k10.rst : port comparison of the mutant survivors
   ----------------------------------------------------------------------------

===================================================
mutant-proofs-k10: port comparison of the survivors
===================================================

The mutant check of the release 1.3 RTL (commit e455dcc) caught 25 of 30 mutants over all modules
and 18 of 20 in control logic. Its survivors 0, 2, 5, 14 and 24 had been taken to change no
output, on the strength of zero-delay simulation and reasoning. This run compared each survivor,
and mutant 101 of the control draw, with the RTL at the ports by ``make mutant-proofs``, on three
threads. Every mutant is a patch in ``tests/mutants/`` that reproduces the change named in the
sign-off report, synthesized from a copy of the RTL and compared with the unchanged RTL by the
formal equivalence check. The test plan (section 6.2) gives the method, the reasoning for each
mutant and the cover counts.

.. table:: Outcome by mutant

   ========  ======  ===========  ==============================================  ========================
   Mutant    Exit    Wall         Outcome                                          Folder
   ========  ======  ===========  ==============================================  ========================
   control   0       15 s         equal                                            ``build/mutants/base``
   0         2       1,311 s      no answer                                        ``build/mutants/0``
   2         0       16 s         equal at the ports and SRAM pins                 ``build/mutants/2``
   5         1       160 s        different at an idle SRAM BIST pin only          ``build/mutants/5``
   14        2       1,335 s      no answer                                        ``build/mutants/14``
   24        1       248 s        different at ``hrdata[3]``                       ``build/mutants/24``
   101       2       1,299 s      no answer                                        ``build/mutants/101``
   96        1       176 s        different at ``m_axis_tvalid`` (caught mutant)   ``build/mutants/96``
   1         2       1,351 s      no answer (caught mutant)                        ``build/mutants/1``
   ========  ======  ===========  ==============================================  ========================

Mutant 2 is now proved. Mutant 24 is not port-equivalent: the status copy is taken one ``hclk``
later, and a read of ``BIST_STATUS`` in the cycle after a snapshot arrives returns the snapshot
before it. The delay stays within the status latencies of the specification, so the testbench
cannot catch it without the exact latency of the RTL. Mutant 5 differs only at a BIST pin of an
SRAM while BIST is off, where the macro ignores the pin, and mutants 0, 14 and 101 got no answer.
These four stay with the reasoning of the test plan, not with a proof.

The first patch of mutant 2 also stuck the found flag, since the RTL computes it from the group
flags. The sign-off netlist builds that flag from the requests directly, so the patch was cut to
the group choice before this run. Mutant 1, which the testbench catches, got no answer either, so
an exit of 2 leaves a mutant open. The bar over all modules stays open at 25 of 30.

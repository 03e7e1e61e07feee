Slice: first synthesis and outline
==================================

The whole slice RTL, as it stood just before commit ``2a2be3c``, was synthesized at 851 ps at the SS
corner, with registers kept as written and LVT, RVT and SLVT cells allowed.

.. code-block:: text

   cells 40,028 (7,668 registers), std cell area 5,505 um2, register files 10
   SLVT 4,494 cells (11%), estimate: clock met with 2 ps to spare

The count is 11% above the plan's estimate of 36,000 cells a slice, and one
pipeline a slice would give about half of it, so ``PIPELINES`` stays at 2,
which is the value nearest 36,000.

The first outline of 91 x 137 um came out at 59% before the scan swap. The
outline was sized again from the counted area: the scan swap adds
7,668 x 0.073 um2, the register files take 2,715 um2 by their LEF, and taps
and port buffers about 130 um2, which gives 14,170 um2 at 63% and a die of
99.0 x 148.5 um (1:1.5). The top's outline grows with it.

=========================  ==============  ===============
figure                     first outline   corrected
=========================  ==============  ===============
die                        91 x 137 um     99.0 x 148.5 um
utilization, floorplan     59%             60%
utilization, placed        not run         65.1%
=========================  ==============  ===============

The corrected figures are from the RTL of commit ``d406721`` (41,562 cells).

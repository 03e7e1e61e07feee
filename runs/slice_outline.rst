Slice outline at 63% routed
===========================

Commit ``ff80715``. The routed slice had reached 66.3% of its core on the
99.0 x 148.5 um outline, because the clock tree and about 1,000 hold buffers
come after the placement that the outline was sized for. Each side was made
2.6% longer, to 101.52 x 152.28 um, which keeps 1:1.5 and brings the routed
core back to 63%.

The first route of the larger slice ended with 637 router violations, all
within 0.1 um of x = 92.07 um:

.. code-block:: text

   Violations left: 351 Metal Spacing on M4, 151 Short on M4, 97 Lef58EolKeepOut on M4,
   18 Lef58EolKeepOut on M5, 7 Short on M5, 5 Cut Spacing on V5, ...
   violation type: Lef58EolKeepOut
        srcs: net:_08162_ net:VSS
        bbox = (92.1180, 1.8720) - (92.1370, 1.8720) on Layer M4

That is the west edge of the east outer column, where its pins lie. The
wider core had moved the column by 2.538 um, which put an M5 track 6 nm
inside the pin edge instead of on it, so the pin vias landed within the
end-of-line keep-out of the register file's own M4 rails. The floorplan now
steps the column west by whole sites until its edge lies on an M5 track
(91.692 um), and the route ends with no violation.

========================  ====================  ====================
figure                    99.0 x 148.5 um       101.52 x 152.28 um
========================  ====================  ====================
utilization, placed       65.1%                 62.1%
utilization, final        66.3%                 63.2%
setup slack, SS           +16.25 ps             +21.5 ps
hold slack, FF            +10.53 ps             +7.98 ps
router violations         0                     0
static IR drop            0.278% (VSS)          0.392%
========================  ====================  ====================

The figures of the larger slice come from sign-off with ``--only
lock,design,logic,layout,decks,timing``: every check in those groups passed
(23 of 23), in every mode at SS, TT and FF. Its IR drop is higher because
power is now measured on the bench's workload with the register files'
Liberty power and their 1.8 and 1.2 mW added, 98.0 mW in all, against the
slice's 0.4% share of the limit. The function checks (bench, gatesim,
coverage, mutants) were not part of this run.

.. image:: images/slice_route.png
   :width: 250

Slice: first routing, ECO and partial sign-off
==============================================

Commit ``efe6e1f``. The slice went from its stitched placement through the
clock tree, global and detailed routing, fill and the ECO stage to GDS.

The first detailed route left 661 violations, 656 of them along one pin edge:

.. code-block:: text

   353 M4 spacing, 149 M4 short, 118 end-of-line keep-out, 9 V5 cut spacing
   656 of them at x 41.06-41.14, the pin edge of the inner west column

The M5 strap pair ran 0.17 um inside the pin edge of pipeline 0's inner
column, while every other column cleared a pair by 0.34 um or more. The two
inner columns were moved 0.35 um apart, which leaves the pins 0.44 um clear of
the pair, and the next route had no violation.

Timing read on the first routed database was wrong (hold -7.1 ps) because
extraction alone leaves the timer without wire values. Every routed stage now
writes its SPEF and reads it back.

=============  =========  =====  ============  ============  ========  ==========  ==========
stage          setup WNS  TNS    worst setup   worst hold    overflow  router DRC  cell area
=============  =========  =====  ============  ============  ========  ==========  ==========
cts (est.)     0          0      +20.9 ps      +7.3 ps       n/a       n/a         9,345 um2
groute         0          0      +11.9 ps      +9.0 ps       0         n/a         9,389 um2
route          0          0      +18.4 ps      +8.75 ps      n/a       0           9,389 um2
finish         0          0      +18.4 ps SS   +10.3 ps FF   n/a       0           9,391 um2
=============  =========  =====  ============  ============  ========  ==========  ==========

The ECO stage found no miss on extracted wires. It added 26 hold buffers for
ends inside the 5 ps margin and rerouted 60 nets with no violation.

Sign-off was then run on the final layout for slack, electrical and clocks,
and separately for the layout and deck checks (not a whole run):

.. code-block:: text

   PASS electrical 25/25
   PASS slack 72/72
   PASS clocks 20/20
   setup  func/capture/bist SS +25.3 ps (u_search.scan_upper[14] -> u_search.done); shift SS +2.716 ns
   hold   FF +10.3 ps (balance_s4[1] QN -> balance_s4[12] SI), SS +24.6 ps
   clock latency 254 ps SS, 146 ps FF; skew 13.5 ps; port skew 6.6 ps; clock slew 27.1 ps
   PASS placement 4/4, grid 7/7, macros 11/11, routing 5/5, drc 3/3, lvs 7/7

Paths through the register files rest on their typical-only view and are
estimates. Utilization on the final layout is 66.3%, over the 63% target,
because the tree and 1,016 hold buffers came after the outline was sized.
Power, IR drop and the function and logic checks were not run here.

.. image:: images/slice_route.png

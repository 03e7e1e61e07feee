Slice: first placement at full size
===================================

Commit ``d406721``. The slice was floorplanned at 99.0 x 148.5 um, given its
grid, scan flops and a timing-driven placement with repair, at the SS corner
with ideal clocks and estimated wires.

Before repair, 513 endpoints failed, the worst at -80.4 ps on the wheel's
served time into a scan flop's enable. Placement repair closed every one:

.. code-block:: text

   g_pipeline[1].u_pipeline.lane_queue[6] -> g_pipeline[1].u_backlog_fifo.head_valid[1]   +33.17
   g_pipeline[0].u_pipeline.u_wheel.current_slot[2] -> u_wheel.u_search.scan_upper[12]    +36.75
   g_pipeline[0].u_pipeline.budget_s4[1] -> u_rate_multiplier.partial_product[53]         +44.64
   pop loop (links rclk -> links raddr) at SS: +341.7 ps (pipeline 0), +305.5 ps (pipeline 1)

=============  ==========  ========
figure         before      after
=============  ==========  ========
WNS at SS      -80.4 ps    0 ps
TNS at SS      (513 ends)  0
hold at FF     not run     +1.40 ps
utilization    64%         65.1%
SLVT share     10.8%       7.9%
=============  ==========  ========

The first early sign-off run failed ``sdc`` on every port, because the
slice's port budgets were not stated in its configuration. They were added
there with the SDC's own figures (40% of the period each way), and the
early run then ended PARTIAL with lock, taps, exceptions, constrained and
sdc passing.

The power grid left 19 M4 to M5 vias unmade where the last M5 strap overlaps
only the end of the east shaper's rails. Every rail of that macro is still
reached by its other straps. Clock tree, hold repair, chains and routing were
not run.

.. image:: images/slice_place.png

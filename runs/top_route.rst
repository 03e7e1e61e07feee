Top: real slice views, clock trees, routing and shift groups
============================================================

Commit ``f98eeb9``. The top was floorplanned from the slice's LEF by query,
which gives a die of 442.0 x 373.0 um (1.185:1) with channels of about 10 um
and the keep-out at x 92.07 to 132.07 um, y 166.44 to 206.44 um. It was then
taken through chains, clock trees, routing and GDS against the routed slice's
views.

Several runs decided the layout:

- The first grid failed because the spine's outer rails lay on the slices'
  edges, where the channel bars ended. The bars now stop two rows short.
- The first clock tree, built against the placed slice view, had a latency
  of 1.8 to 2.1 ns, because that view's clock pin carried the slice's
  unbuffered clock net (4,006 fF). The views now come from the slice's routed
  database, with its 222.8 ps (SS) of internal latency.
- Placement repair had removed all 56 cells of the shift delay chains. They
  are now kept, and each chain cell is tuned between LVT and RVT, because a
  cell takes 88 ps at SS with the late derate and not the plan's 67 ps.
- Detailed routing found 1,698 slice pins off the M3 tracks, then 380 M5
  violations where the spine's straps ended over the slices' pins. The
  columns now sit on a 0.144 um grid, and the straps stop 1 um short.
- Global-route estimates were 20 ps optimistic against extraction, so setup
  is repaired 20 ps past zero there.

==========  ===========  ========  ============  ========  ===  ============
stage       WNS SS       TNS SS    hold FF       overflow  DRC  area (um2)
==========  ===========  ========  ============  ========  ===  ============
place       0 (+15.4)    0         +18.4                        124,561
cts         0 (+15.9)    0         +5.5                         124,750
groute      -1.95        -22.9     +6.4          0              125,370
route       0 (+16.3)    0         +6.0                    0    125,370
finish      0 (+16.3)    0         +6.0                    0    125,370
==========  ===========  ========  ============  ========  ===  ============

Sign-off timing of the final layout, with the slices by their views and not
flat:

.. code-block:: text

   PASS slack 72/72, clocks 32/32, electrical 25/25
   worst slack by mode (ps)   setup SS   setup FF   hold SS   hold FF
     func, capture, bist      +27.9      +197.9     +20.1     +5.9
     shift                    +737.9     +572.6     +9.5      +5.9
   PASS placement 4/4, grid 7/7, macros 7/7, routing 5/5

The shift groups on the final layout (``make groups``):

======  ==============  ==============  ==============  ============
corner  step 0 to 1     step 1 to 2     step 2 to 3     group 0 skew
======  ==============  ==============  ==============  ============
SS      1,363.3 ps      1,234.6 ps      1,214.8 ps      88.5 ps
FF      740.0 ps        673.2 ps        654.1 ps        67.5 ps
======  ==============  ==============  ==============  ============

Each SS step is within 15% of 1.25 ns, and step 0 to 1 has 75 ps of margin.
Not run here: DRC, LVS, power and IR drop, crossings, equivalence and flat
timing. The two false paths of the shift mode still need their proof or
assertion. The slice's grid changed after this run (its GDS, not its LEF),
so the top's GDS must be merged again.

.. image:: images/top_route.png

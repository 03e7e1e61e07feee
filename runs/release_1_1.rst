Release 1.1: spare cells, the REVISION register and the column stages
======================================================================

Release 1.1 lays both levels out again as the base layers that later
metal-only changes build on. It adds spare cells at both levels and a
REVISION register whose bits come from tie cells, and it closes the split at
the slice inputs that release 1.0 left pending, with a register stage for
each slice column in the spine. This record covers the design changes, the
runs that shaped them, and the ``make signoff`` run of commit ``e9aad92``
from a clean checkout with an empty build folder.

Split at the slice inputs
-------------------------

In release 1.0 the spine registers drove the grant lanes to column 3 and
the backlog lanes to column 0 in one cycle, and the latest slice input
arrived 527.4 ps after that slice's mean register clock at SS, against the
510.6 ps (60% of the period) that the slice is closed against. Three
attempts followed, each judged by flat timing of the rebuilt top on the
release 1.0 slice.

#. A grant and a backlog stage at each column (``voqs_spine_stage``). The
   lanes met their share, and the worst input became the configuration
   bus, ``cfg_wdata[20]`` of slice 3 at 516.5 ps. The same build's clock
   tree put the slices' registers about 40 ps earlier against the top's
   than in 1.0, so every input from the middle of the spine lost that
   much.
#. A configuration stage as well (``voqs_config_stage``). The worst input
   became the core reset of slice 0 at 527.8 ps, then ``bist_req`` at
   517.2 ps and ``time_now`` at 510.1 ps.
#. A control stage for the reset, the time base, GRANULARITY and the BIST
   controls (``voqs_control_stage``). Only ``cfg_wdata`` of slice 3 was then
   over, at 515.6 ps, because the placer had put column 3's stages over
   column 2 (x 285 um, against pins at 365 to 421 um). A placement region
   of 56 x 24 um for each column's stages, in the middle of the spine
   under the slices' pins, brought the worst input to 426.6 ps.

Each stage adds a cycle. The idle-grant latency went from 14 to 15 cycles
(limit 18), BIST now keeps the ports low for 1,428 cycles in place of
1,427, and the slices see the time base start from 0 as they leave reset,
as before. The first build with the stages left four router shorts at the
keep-out's south-east corner, where 469 cells stood within 7 um of the
corner against 384 in 1.0. The rows and the placement blockage now stop
2 um short of the keep-out on both sides, and every later route closed with
no violation.

Flat timing of the ``make signoff`` run, at the slice pins, in the core
clock's modes (func, capture and bist read alike):

=====================  ================================  ================================
figure                 release 1.0 (58e51ae)             release 1.1 (e9aad92)
=====================  ================================  ================================
latest input, SS       527.4 ps, ``grant_data[60]``      448.9 ps, ``deq_credit[0]``
                       of slice 3                        of slice 4
latest input, FF       347.6 ps                          238.1 ps
latest output, SS      263.7 ps                          274.1 ps, ``deq_valid[0]``
latest output, FF      not recorded                      127.6 ps
budget                 510.6 ps in, 340.4 ps out         510.6 ps in, 340.4 ps out
flat setup, SS         +25.6 ps                          +22.9 ps
flat hold, FF          +2.5 ps                           +9.5 ps
=====================  ================================  ================================

The three rows ``voqs_top-flat-split-{func,capture,bist}-SS`` left
``signoff/pending``. The top's worst flat hold path at FF is now a scan
path between neighbouring registers of the dequeue merge
(``read_slot[4]`` to ``read_slot[5]``, +9.5 ps), inside the top's own
logic and above the flow's 5 ps hold margin, so nothing was changed for
it.

Spare cells and the REVISION register
-------------------------------------

The spare step places 24 clusters in the slice and 34 at the top after
global placement, each of 21 spares (the mix in the specification, section
Spare cells) and two tie cells that hold their inputs. At the top, each of
the 16 REVISION tie cells has a spare tie of the other value beside it.
``make spares`` on the final databases:

.. code-block:: text

   spares: 504 spares in 24 clusters, 48 tie cells holding their inputs, 0 revision spares, 1.17% of 47234 other standard cells
   spares: pass  every one of 47234 standard cells within 30.0 um of a spare of each of 16 kinds, 0 misses
   spares: voqs_slice PASS 552 spare cells in build/voqs_slice/12_finish.odb
   spares: 714 spares in 34 clusters, 68 tie cells holding their inputs, 16 revision spares, 1.30% of 61248 other standard cells
   spares: farthest cell within reach 27.57 um (output446 to its inv_x4)
   spares: pass  every revision tie with a spare tie of the other value within 5.0 um, 0 without
   spares: voqs_top PASS 798 spare cells in build/voqs_top/12_finish.odb

``make spares-fault`` damaged five copies of each level's final database
(a kind missing, an output connected, a flop's scan input open, the corner
cluster removed, a revision tie without its opposite), and the check failed
on each. The slice's utilization is 62.7% on the stitched placement and
64.8% on the final layout, against 62.4% and 64.3% in 1.0.

Every script that walks the flops by cell type passes over the prefix
``spare_``. On the 1.1 layout the target checks count 7,772 scan flops in
the slice with 48 spare flops apart, the chains hold 3,886 flops each in
the slice and 694 or 695 top flops each at the top, ``make scan-shift``
shifts every chain intact, ``make scan-enable`` passes, and ``make groups``
gives the shift steps below with 11,120 members in group 0.

.. figure:: images/release_1_1_slice_spares.png
   :width: 300

   The slice's final placement with its spare clusters in red.

.. figure:: images/release_1_1_top_spares.png
   :width: 500

   The top's final placement with its spare clusters in red along the
   spine. The empty ovals are the column stages' regions, which the placer
   keeps to the stages' own 354 cells a column.

.. figure:: images/release_1_1_top.png
   :width: 500

   The top's final layout.

The make signoff run
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of ``e9aad92``
with an empty build folder:

.. code-block:: text

   signoff-all: PASS slice-build in 156 s
   signoff-all: PASS top-build in 591 s
   signoff-all: PASS slice-signoff in 1052 s: SIGNOFF PASS voqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-all: PASS slice-shift in 475 s: SIGNOFF PARTIAL voqs_slice_shift (not signed off): 2 passed
   signoff-all: PASS top-checks in 366 s
   signoff-all: PASS top-shift in 1361 s: SIGNOFF PARTIAL voqs_top_shift (not signed off): 2 passed
   signoff-all: PASS top-signoff in 3698 s: SIGNOFF PASS voqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-all: PASS both levels signed off and every project check passed

From the top's sign-off report:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 616 s
           note: the runs took 98 s in all; over 40 s makes gatesim and mutants slow
   PASS  drc          3 of 3 items passed, 3687 s
           note: the deck ran on 359 of the die's 1794 windows; --seed draws others
   figures: ... synth_cells=43372 power_mw=406.03 setup_slack_ns=0.021686 hold_slack_ns=0.009324 timed_endpoints=85932
   SIGNOFF PASS voqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================  ======================  ======================  ======================  ======================
figure                            slice 1.0               slice 1.1               top 1.0                 top 1.1
================================  ======================  ======================  ======================  ======================
setup slack, SS, every mode       +32.6 ps                +31.1 ps                +20.0 ps                +21.7 ps
hold slack, FF, every mode        +12.1 ps                +11.7 ps                +7.4 ps                 +9.3 ps
power on the workload (estimate)  48.8 mW                 49.9 mW                 396.3 mW                406.0 mW
IR drop, functional (estimate)    0.226%                  0.196%                  1.524%                  1.557%
shift case power and IR drop      22.0 mW, 0.061%         22.2 mW, 0.051%         187.2 mW, 0.691%        188.4 mW, 0.694%
cells after synthesis             41,763                  41,763                  39,130                  43,372
timed endpoints                   68,819                  68,819                  76,164                  85,932
utilization, placed and final     62.4%, 64.3%            62.7%, 64.8%            n/a                     n/a
DRC in the sampled windows        0 in 36 of 176          0 in 36 of 176          0 in 359 of 1,794       0 in 359 of 1,794
mutants caught, all and control   28 and 17               28 and 17               28 and 20               28 and 19
================================  ======================  ======================  ======================  ======================

The shift groups at SS step 1,249.2, 1,268.7 and 1,260.8 ps, with a skew of
59.4 ps in group 0 (43.1 ps in 1.0) and at most 6.5 ps in groups 1 to 3.
The top's spine stages joined group 0, which now holds 11,120 clock pins.

Worst paths
-----------

The ten worst setup paths at SS of each level, from the final stage's
report on the router's extraction (``build/LEVEL/reports/12_finish_setup.rpt``).
Sign-off reads the slice's worst path 5.8 ps and the top's 3.8 ps better.

========  =========================================================  ==========================================================
slack     slice startpoint                                           endpoint
========  =========================================================  ==========================================================
+25.3 ps  ``g_pipeline[1].u_pipeline.u_wake_fifo.g_entry[0].entry``  ``g_pipeline[1].u_backlog_fifo.head_data[54]``
+25.4 ps  ``g_pipeline[1].u_pipeline.budget_s4[4]``                  ``u_rate_multiplier.partial_product`` of pipeline 1
+26.4 ps  ``g_pipeline[1].u_pipeline.rate_s4[10]``                   ``u_rate_multiplier.partial_product`` of pipeline 1
+26.5 ps  ``g_pipeline[0].u_pipeline.lane_valid[3]``                 ``g_pipeline[0].u_backlog_fifo.head_data[56]``
+26.8 ps  ``g_pipeline[0].u_pipeline.lane_valid[3]``                 ``g_pipeline[0].u_backlog_fifo.head_data[54]``
+27.0 ps  ``g_pipeline[0].u_pipeline.u_wheel.served_time[8]``        ``g_pipeline[0].u_pipeline.u_wheel.current_slot[3]``
+27.2 ps  ``g_pipeline[0].u_pipeline.lane_valid[3]``                 ``g_pipeline[0].u_backlog_fifo.read_index[2]``
+27.8 ps  ``g_pipeline[0].u_pipeline.u_wheel.current_slot[2]``       ``u_wheel.u_search.scan_upper[2]`` of pipeline 0
+27.8 ps  ``g_pipeline[0].u_pipeline.u_wheel.current_slot[3]``       ``u_wheel.u_search.scan_upper[11]`` of pipeline 0
+28.0 ps  ``g_pipeline[1].u_pipeline.rate_s4[12]``                   ``u_rate_multiplier.partial_product`` of pipeline 1
========  =========================================================  ==========================================================

========  =====================  =================================================
slack     top startpoint         endpoint
========  =====================  =================================================
+17.9 ps  ``grant_data[123]``    ``u_grant_ingress.g_lane[3].port_item[27]``
+19.6 ps  ``grant_data[65]``     ``u_grant_ingress.g_lane[2].port_item[1]``
+19.8 ps  ``grant_data[112]``    ``u_grant_ingress.g_lane[3].port_item[16]``
+20.9 ps  ``grant_data[70]``     ``u_grant_ingress.g_lane[2].port_item[6]``
+22.1 ps  ``grant_data[88]``     ``u_grant_ingress.g_lane[2].port_item[24]``
+22.9 ps  ``grant_data[66]``     ``u_grant_ingress.g_lane[2].port_item[2]``
+23.4 ps  ``grant_data[80]``     ``u_grant_ingress.g_lane[2].port_item[16]``
+24.6 ps  ``grant_data[27]``     ``u_grant_ingress.g_lane[0].port_item[27]``
+24.7 ps  ``grant_data[98]``     ``u_grant_ingress.g_lane[3].port_item[2]``
+25.6 ps  ``grant_data[102]``    ``u_grant_ingress.g_lane[3].port_item[6]``
========  =====================  =================================================

The top's worst paths are still the grant pins to their port registers
under the 465 ps input delay, as in 1.0. The column stages' own paths are
not among them.

Rebuilt from its sources
------------------------

The final database, netlist and SPEF of two builds are the same byte for
byte: the ``make signoff`` build of a clean clone of ``e9aad92``, and an
earlier build of the same sources in the working folder, both at the pinned
thread counts (8 for the slice, 6 for the top). The first 16 digits of each
SHA-256:

==========  ==================  ==================  ==================
level       12_finish.odb       12_finish.v         12_finish.spef
==========  ==================  ==================  ==================
slice       b1dd165289afba7a    df7c4ae89b18fb30    091f4c014489238b
top         aeb4480adf680862    6d961bf1335188ff    bb97f2543e1e23e4
==========  ==================  ==================  ==================

Hand-off views
--------------

``make handoff`` at both levels and ``make handoff-check LEVEL=voqs_top``
ran on this build with the hand-off scripts of ``16ac2f1``. The top's
views are now timed on sign-off's own extraction and their port delays are
widened by the register clock spread (22.2 ps lead and 12.4 ps lag for
``clk``). The first check failed on the 68 spare flops, whose clock pins
are tied, and on nothing else; the check now lets a spare flop stand only
when a tie cell holds its clock. Then:

.. code-block:: text

   handoff-check: func SS setup inputs: worst 2.6 ps, grant_data[123] to u_grant_ingress.g_lane[3].port_item[27]$_DFFE_PP_/D; sign-off 21.7 ps (...), -19.1 ps
   handoff-check: func SS hold inputs: 584 port paths of sign-off's facts timed again, -31.8 ps (...) to 0.2 ps (...) against sign-off
   handoff-check: macro PASS
   handoff-check: voqs_top PASS
   handoff-spread-fault: PASS, the check fails on the view written from build/voqs_top/handoff/check/fault/spread/reference_arrivals.txt

Every port path reads at most 0.2 ps above sign-off, against 17.5 ps in
release 1.0. The slice's hand-off Liberty stays on the router's extraction
and equals the abstract that the top was signed off with, byte for byte.

Release runs
------------

The release runs are made on the ``make signoff`` build from the clone
brought to the commit that holds the renewed ``runs/signoff.csv`` and the
records, one level at a time with its own output folder:

.. code-block:: sh

   signoff run signoff/voqs_slice.toml --release --out build/release/voqs_slice
   signoff run signoff/voqs_top.toml --release --out build/release/voqs_top

The slice's run, from ``dab5fba``, gave SIGNOFF PASS with the record check
passing against ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS voqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's run, from ``f61e2b7`` (documents, hand-off scripts and tests
only since ``dab5fba``), gave SIGNOFF PASS in about 45 minutes:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=43372 ... power_mw=406.03 ...
   SIGNOFF PASS voqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs give the figures of the ``make signoff`` run, and the release
bars raised nothing to fix.

Mutant survivors of the new draw
--------------------------------

The 1.1 RTL changed the top's draw of mutants, and two of its survivors
were new: 28, a tap of shift group 3's delay chain stuck at 0
(``u_test_controller.u_delay_3.tap[17]``), and 114, a wheel's
``start_pending`` stuck at 1 as the load condition of ``head_hold``. Each
was written into a copy of its file and run through the bench runs with the
bound rules (``scripts/bench_rules.py LEVEL --replace FILE=COPY``), and
each failed there:

.. code-block:: text

   rules: voqs_top: FAIL +test=shift: ERROR: tb/voqs_slice_clock_check.sv:82: shift clock check: period 1: slice 3 (group 3) clock rose 0 times, last at 144.414 ns
   rules: voqs_slice: FAIL +test=hazards: ERROR: rtl/voqs_pipeline.sv:695: voqs_pipeline: pop of queue 0 that is not ready or not on the wheel

Mutant 28 is caught by the bound shift clock check, as 25 was in 1.0, and
mutant 114 by the pipeline's own assertion in the slice's hazards and
classes runs. Sign-off's bench cannot hold a bind, so both stay survivors
in its count.

Further DRC draws
-----------------

Sign-off's DRC judges a draw of windows, 36 of the slice's 176 and 359 of
the top's 1,794, favouring those that hold the most signal wire. Once the
release runs and ``make handoff-check`` had read their reports, the drc
check was run again on the same build with further seeds, each into a
folder of its own (``make drc-seeds``, 12 cores at the top and 3 at the
slice):

.. code-block:: sh

   signoff run signoff/voqs_top.toml --only drc --seed 1 -j 12 --out build/drc_seed/voqs_top_1

The top ran seeds 1 to 4 on 12 cores, about 35 minutes each, and then
seeds 5 to 8 two at a time on 7 cores each, about 50 minutes a pair. The
slice ran seeds 1 to 10, about 9 minutes each. Every draw passed with
no violation beyond the stock rules:

======  ============  =======================  ==========================  ======================
level   seed          result                   stock markers, not judged   time
======  ============  =======================  ==========================  ======================
slice   0 (sign-off)  PASS, 0 violations       20,679 in 11 rules          657 s, in the whole run
slice   1 to 10       PASS, 0 violations each  20,107 to 21,889            476 to 599 s each
top     0 (sign-off)  PASS, 0 violations       803,787 in 15 rules         3,687 s, in the whole run
top     1 to 8        PASS, 0 violations each  796,427 to 812,137          1,870 to 2,976 s each
======  ============  =======================  ==========================  ======================

``make drc-windows`` places each cut window of a run by the extent of its
via cuts and counts the windows that the draws covered together:

.. code-block:: text

   drc-windows: build/drc_seed/voqs_slice_4 36 windows, 36 placed (9 not drawn before), 0 fitting two squares or more, 0 violations
   drc-windows: build/drc_seed/voqs_slice_10 36 windows, 36 placed (2 not drawn before), 0 fitting two squares or more, 0 violations
   drc-windows: PASS 139 to 139 of 176 windows covered by 11 draws (79.0% at least)
   drc-windows: build/drc_seed/voqs_top_4 359 windows, 356 placed (88 not drawn before), 3 fitting two squares or more, 0 violations
   drc-windows: build/drc_seed/voqs_top_8 359 windows, 357 placed (63 not drawn before), 2 fitting two squares or more, 0 violations
   drc-windows: PASS 1056 to 1105 of 1794 windows covered by 9 draws (58.9% at least)

=====  =============  ====================  ==============
level  draws          windows covered       of the die
=====  =============  ====================  ==============
slice  seeds 0 to 4   107 of 176            60.8%
slice  seeds 0 to 10  139 of 176            79.0%
top    seeds 0 to 4   774 to 801 of 1,794   43.1 to 44.6%
top    seeds 0 to 8   1,056 to 1,105        58.9 to 61.6%
=====  =============  ====================  ==============

The top's count is a range because a window at the die's top or bottom
edge can hold vias only in its margin, and then fits the square beside it
as well. The covered windows at the top lie mostly in the spine, where
the top's own cells and wires are: 217 of the 230 windows that lie wholly
within it were drawn. Over the slices the top draws few windows, and the
slice's own draws judge what lies inside them. Of the slice's 37 windows
that no draw reached, 32 lie over the four macro columns, where the GDS
holds only the slice's wiring above the register files, because those have
no layout. Four lie along the slice's edge opposite the ports and one in
the logic between the west pipeline's macro columns. No marker was found,
so nothing was changed.

Still open
----------

The top's shift case takes the slice's shift power as
22.01 mW, and the 1.1 slice gives 22.23 mW, which the shift power check
passed at 0.97% apart against its 1% bar. About 40% of the top's windows
and 21% of the slice's have not been drawn by sign-off's DRC.

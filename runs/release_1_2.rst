Release 1.2: the AHB ready in the fabric reset, in metal alone
==============================================================

Release 1.2 changes the top in its metal and via layers alone, on the base
layers of release 1.1. While ``fab_rst_n`` is low and the synchronized
fabric reset is asserted, ``ahb_readyout`` is now high and ``ahb_resp`` low,
as the AMBA 5 AHB Protocol Specification asks of a slave in reset, and
REVISION reads 0x00000102. Three spare gates beside the AHB slave and the
ties of REVISION bits 0 and 1 make the change. This record covers the ECO
stage and the tries that shaped it, the mask comparison, the DRC draws over
the changed windows, the sign-off of release 1.1 after its configuration
was split, and the ``make signoff`` run of commit ``bbc04f7``.

The base
--------

``make gds LEVEL=voqs_top`` still builds release 1.1's top, and the ECO
stage reads its ``12_finish.odb`` unchanged. A second build of commit
``e9aad92`` on the same machine, in a folder of its own, gave the same
files byte for byte (sha256, GDS with the stream's dates zeroed by ``make
gds-checksum``):

=========================  ==================  ==================
file                       top                 slice
=========================  ==================  ==================
``12_finish.odb``          ``aeb4480adf68``    ``b1dd165289af``
``12_finish.def``          ``d83ac2ade44b``    ``6bf4a52f85fe``
``12_finish.v``            ``6d961bf1335b``    ``df7c4ae89b18``
``12_finish.gds``, dates   ``58658a84``        ``dd985b9c``
=========================  ==================  ==================

The ECO stage
-------------

``make metal-eco gds LEVEL=voqs_top RELEASE=1.2`` runs in three sessions
and takes about four minutes. The first connects the gates and the ties on
the base database and lists the changed nets. The second starts from that
DEF, turns every other net's wires into special wiring, which the router
leaves alone, and routes the changed nets on M2 to M4. The third reads the
patched DEF with the routed nets spliced in, checks DRC and the wiring of
the whole layout, and writes the database, DEF, netlist, SPEF and GDS.

The gates are the plan's: a NOR2 of the pin's buffered copy and the
released synchronized reset gives "pin low and reset asserted", an OR2 adds
it to the slave's ready register, and an AND2 gates the response register
with the released reset. Each is the spare of its kind that is nearest the
pins it joins, counting the spans of the nets it joins as well:

========  ======================  ==================  =============================
kind      spare                   centre (um)         joins
========  ======================  ==================  =============================
NOR2      ``spare_c23_nor2_0``    (193.97, 205.88)    ``net7658``, ``_015403_``
OR2       ``spare_c23_or2_0``     (195.43, 204.53)    ``net8792``, the NOR2
AND2      ``spare_c24_and2_0``    (219.19, 204.79)    ``net8793``, ``_015403_``
========  ======================  ==================  =============================

Three problems came up on the way, each seen in a run of the stage:

#. The first route held every other net but rerouted the changed nets
   whole. ``net7658``, which takes the pin from its buffer to the two
   ``fab_clk`` synchronizers, crosses on M6 in the base, and its reroute on
   M2 to M4 removed shapes from V4, M5, V5 and M6. The frozen check failed
   those four layers. A net that only gains pins (``net7658`` and the
   released reset ``_015403_``) now keeps its old wire, and only a branch
   from its new pins to its nearest old pin is routed. The splice appends
   the branch to the old wire.
#. In the first try of every version, the route left one marker at
   ``spare_c23_and2_0``, whose pins the router could not reach between the
   held wires. The stage names the spares under a marker and tries again
   without them, so the AND2 is the next one, ``spare_c24_and2_0``, 24 um
   further east.
#. Moving REVISION bits 0 and 1 onto their spare ties of the other value, as
   planned, made the frozen figures ``cells_added`` 2 and ``cells_removed``
   2, against goals of 0. A spare tie has no connection in the base, and
   the netlist comparison counts a cell without one as absent, so the two
   spare ties counted as added and the two ties left open as removed. Bits
   0 and 1 need the opposite values (1 to 0 and 0 to 1), so the stage now
   trades their ties: bit 0 takes bit 1's TIELO and bit 1 takes bit 0's
   TIEHI. Every cell stays connected, and the spare ties stay free for a
   later change. A bit without a partner still moves onto its spare tie.

The final session of the stage, on the whole layout:

.. code-block:: text

   metal-route: 62938 nets held as special wiring, 1402380 shapes, 11 nets to route
   metal-route: 0 markers left after the mending pass
   def-splice: PASS 11 nets spliced into build/voqs_top_1_2/13_3_splice.def
   worst slack max 17.90
   worst slack min 9.45

The router's check of the whole layout left no DRC marker
(``reports/13_eco_drc.rpt`` is empty), and its wiring check found no open
or overlap, which the stage requires before it writes its views.

Frozen check and goals
----------------------

Sign-off's frozen check compares the ECO's DEF with the base's
``12_finish.def``. Every kept item passed (19 of 19: base layers,
placement, clock tree, ports, pins, pin order, outline, and the layers V4
to Pad), and the goals were met:

==================  =====  ======
figure              goal   value
==================  =====  ======
cells_added         0      0
cells_removed       0      0
cells_moved         0      0
cells_resized       0      0
nets_rerouted       11     11
==================  =====  ======

Masks
-----

``make gds-compare LEVEL=voqs_top RELEASE=1.2`` compares the 1.2 GDS with
1.1's layer by layer. No cell or placement differs, and seven layers
changed, each a mask:

.. code-block:: text

   gds-compare: placements: 509551 and 509551 cell instances, 0 differ
   gds-compare: 11 nets differ between the DEFs, 11 listed
   gds-compare: PASS 7 layers changed (M1, M2, V1, V2, M3, V3, M4), no cell or placement differs

=============================  ==============================================
layers                         nets whose shapes changed there
=============================  ==============================================
M1, V1, M2, V2, M3             all 11: ``_015403_``, ``_015409_``,
                               ``_015440_``, ``eco_ahb_readyout``,
                               ``eco_ahb_resp``, ``eco_fab_reset_ready``,
                               ``net7658``, ``net8792``, ``net8793``,
                               ``spare_c23_low_gate``, ``spare_c24_low_gate``
V3, M4                         8: ``_015403_``, ``_015440_``,
                               ``eco_ahb_readyout``, ``eco_ahb_resp``,
                               ``eco_fab_reset_ready``, ``net7658``,
                               ``net8792``, ``net8793``
V4 and above                   none
=============================  ==============================================

Each layer is needed. The cells' pins are on M1, so every new connection
lands on M1 through V1, and M2 and M3 carry the short connections between
neighbours. The routed wires run 0.5 to 51.5 um across rows of held wires,
and M4 with V3 carries the longer runs (``net8793`` and ``eco_ahb_resp`` to
the AND2 at x 219 um, 51.5 and 43.6 um, and the 31.1 um branch of
``_015403_``). The tie nets of the two spare clusters change on M1 to M3
because the used spares' inputs leave them. The router was held to M4 at
the top, and nothing above it changed.

DRC over the changed windows
----------------------------

Sign-off's DRC judges 359 of the top's 1,794 windows at each run. The
changed shapes lie in 11 windows (columns 19 to 22, rows 20 to 22 of the
9.828 x 9.758 um grid, all but 20,20). ``make drc-probe`` runs a seed only
until its windows are cut, and ``make drc-changed`` places each draw's
windows: the default draw holds 10 of the 11 and misses 21,22, which holds
one M2 change on ``net8793``. Seeds 1 and 8 each draw all 11. Seed 1 ran in
full on the 1.2 GDS, in a folder of its own, with no violation:

.. code-block:: text

   signoff run signoff/voqs_top_1_2.toml --only drc --seed 1 -j 6 --out build/drc_seed/voqs_top_1_2_1
   PASS  drc          3 of 3 items passed, 2720 s
           note: the deck ran on 359 of the die's 1794 windows; --seed draws others
   drc-windows: draw voqs_top_1_2_1: 11 of the 11 changed windows
   drc-windows: PASS the draws drc_1 together hold all 11 changed windows

The ``make signoff`` run's own DRC, the default draw, also passed with no
violation (section The make signoff run). Together the two draws judged
every changed window, ten of them twice.

Timing of the pin's path
------------------------

The path from ``fab_rst_n`` to ``ahb_readyout`` runs through the pin's
buffer, the NOR2, the OR2 and the port buffer. Its bounds are its own: 1.5
ns of ``set_max_delay`` in ``fab_clk`` in the functional, capture and BIST
modes (the 2.5 ns period less the 1.0 ns of an AHB input), against which
the port's 1.0 ns output delay counts, with hold checked against the same
edge, and a multicycle path of two shift cycles in shift mode.

Sign-off of the ``make signoff`` run, in the functional, capture and BIST
modes alike:

==========  ======  ============  ============
check       corner  slack         bound
==========  ======  ============  ============
setup       SS      +147.9 ps     1.5 ns less the 1.0 ns output delay
hold        FF      +170.5 ps     0 ns
setup       FF      +301.9 ps
hold        SS      +288.8 ps
==========  ======  ============  ============

In shift the port's worst setup path starts at the fabric reset
synchronizer's last stage, with +3,418.7 ps at SS, so the pin's own path,
with its two shift cycles, has at least that. The report lists the worst
path of each endpoint only, so the pin's own figure in shift is not
printed.

Release 1.1 after the configuration split
-----------------------------------------

The top's shared sign-off include no longer sets ``design``, ``[files]``,
the modes' constraints and the reset crossing, which now stand in
``voqs_top.toml`` and ``voqs_top_shift.toml``. A whole sign-off of the 1.1
top after the split (commit ``ed19d0b``, on the rebuilt base) passed 28
checks with every figure as recorded, and failed two, both because the
slice had not been signed off on this machine yet: levels (no run of the
slice's own had judged its GDS) and record (power 6.56 mW, the top's own
logic without the eight slices). The slice's whole sign-off then gave
SIGNOFF PASS (29 passed, every figure as recorded, 49.93 mW), and a run of
the top's power, levels and record checks passed with 406.03 mW, the
recorded figure:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3684 s
   PASS  mutants      2 of 2 items passed, 3850 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail voqs_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 6.5574, recorded as 406.03 (within 8.12)
   figures: ... setup_slack_ns=0.021686 hold_slack_ns=0.009324 timed_endpoints=85932 exceptions=15 ...
   SIGNOFF FAIL voqs_top (not signed off): 28 passed; failed: levels, record
   SIGNOFF PASS voqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  power        4 of 4 items passed, 427 s
           note: each voqs_slice counts with the 49.93 mW of its own run
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       2 of 2 items passed, 0 s
   figures: power_mw=406.03

Configuration of release 1.2
----------------------------

``signoff/voqs_top_1_2.toml`` and its shift case include the same locked
limits, name the ECO's DEF and GDS, a fresh synthesis of the 1.2 RTL as
``files.synth`` and the patched constraints, and limit the reset crossing
with ``to`` to the synchronizers' first stages. Two entries differ from
the plan:

- The pin's path to ``ahb_readyout`` has no crossing entry of its own. It
  ends at a port, where no register captures it, so sign-off's crossing
  search finds no crossing there, and the entry failed as matching
  nothing (``other/fab_rst_n: ... matches no crossing that an earlier entry
  has not taken``). The constraints bound the path, and the exceptions and
  constrained checks judge them.
- In shift the constraints give ``fab_rst_n`` the tester's input delay of
  3.9 to 4.3 ns, on which the path's multicycle rests, and the sdc check
  asked for a port entry that gives it (``input_delay/shift: fab_rst_n:
  no [[timing.port]] gives input_ns``). The configurations now have one.

The make signoff run
--------------------

On a clean clone of ``bbc04f7`` with an empty build folder, ``make signoff
SIGNOFF_FLAGS="--release --record"`` built the slice (138 s), the top's base
(488 s) and the metal change with the 1.2 synthesis (207 s), and then
stopped at the sign-off runs, because sign-off refuses ``--release`` and
``--record`` together (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). ``make signoff
SIGNOFF_FLAGS=--record`` in the same clone then took the built stages as
they stood, by their content stamps, and signed off both levels with every
project check. The ECO's database, DEF and netlist are byte for byte the
ones of the development build that the DRC seed run judged.

.. code-block:: text

   signoff-all: PASS slice-build in 2 s
   signoff-all: PASS top-build in 1 s
   signoff-all: PASS top-1.2-build in 0 s
   signoff-all: PASS slice-shift in 434 s: SIGNOFF PARTIAL voqs_slice_shift (not signed off): 2 passed
   signoff-all: PASS slice-shift-power in 0 s
   signoff-all: PASS slice-signoff in 967 s: SIGNOFF PASS voqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-all: PASS top-1.2-targets in 6 s
   signoff-all: PASS top-1.2-gate in 10 s
   signoff-all: PASS top-1.2-groups in 12 s
   signoff-all: PASS top-1.2-checks in 304 s
   signoff-all: PASS top-1.2-equiv in 9 s
   signoff-all: PASS top-1.2-spares-fault in 7 s
   signoff-all: PASS top-1.2-masks in 63 s
   signoff-all: PASS top-shift in 1291 s: SIGNOFF PARTIAL voqs_top_1_2_shift (not signed off): 2 passed
   signoff-all: PASS top-signoff in 3796 s: SIGNOFF PASS voqs_top_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record
   signoff-all: PASS both levels signed off, the top as release 1.2, and every project check passed

From the top's sign-off report:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 252 s
   PASS  bench        17 of 17 items passed, 536 s
           note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    11 of 11 items passed, 602 s
   PASS  gatesim      24 of 24 items passed, 735 s
   PASS  slack        72 of 72 items passed, 744 s
   PASS  mutants      2 of 2 items passed, 3611 s
   PASS  drc          3 of 3 items passed, 3782 s
           note: the deck ran on 359 of the die's 1794 windows; --seed draws others
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... synth_cells=42371 ... power_mw=406.03 setup_slack_ns=0.021696 hold_slack_ns=0.009324 exceptions=19 ...
   SIGNOFF PASS voqs_top_1_2: 30 passed; not applicable: antenna, rebuilt, faults, record

==================================  ====================  ====================
figure                              top 1.1 (e9aad92)     top 1.2 (bbc04f7)
==================================  ====================  ====================
setup slack, SS, every mode         +21.7 ps              +21.7 ps
hold slack, FF, every mode          +9.3 ps               +9.3 ps
power on the workload (estimate)    406.0 mW              406.0 mW
IR drop, functional (estimate)      1.557%                1.557%
shift case power and IR drop        188.4 mW, 0.694%      188.4 mW, 0.694%
cells after synthesis               43,372                42,371
timing exceptions                   15                    19
DRC in the sampled windows          0 in 359 of 1,794     0 in 359 of 1,794
mutants caught, all and control     28 and 19             28 and 20
==================================  ====================  ====================

The slice's figures are release 1.1's (setup +31.1 ps, hold +11.7 ps, 49.9
mW, 0.196%). The fresh synthesis of the 1.2 RTL and constraints has 1,001
cells fewer than 1.1's, for a cause that was not examined. It serves only as the
netlist that the equivalence and RTL checks compare the layout's netlist
with, and the layout keeps 1.1's cells. The count of timing exceptions rose
from 15 to 19 with the pin's own bound and its shift multicycle.

The project's checks on the ECO's layout, from the same run:

.. code-block:: text

   shift: voqs_top: PASS, 16 chains
   reset: voqs_top: PASS
   bist: voqs_top: PASS, [3972] bist: done after 1479 cycles, ports ready
   rules: voqs_top: PASS, 12 runs
   slvt: voqs_top: PASS SLVT 10.7% of cells, limit 25%
   flat: voqs_top func SS PASS setup 21.5 ps (TNS 0.0, 0 violating), hold 20.5 ps (TNS 0.0, 0 violating), annotated at least 99.97%
   flat: voqs_top func FF PASS setup 170.2 ps (TNS 0.0, 0 violating), hold 9.5 ps (TNS 0.0, 0 violating), annotated at least 99.97%
   spares: build/voqs_top_1_2/reports/eco_spares.txt lists 3 used spares and 2 moved revision bits
   spares: pass  every listed pin of the used spares on its listed net, 0 not
   spares: the unused spares leave cells beyond 30.0 um of and2 (485 cells, up to 37.23 um), or2 (162 cells, up to 35.96 um), reported in build/voqs_top_1_2/reports/spares_reach.txt
   spares: revision bit 0 moved to u_register_block.u_revision.g_bit\[1\].u_tie.g_low.u_cell on _015409_, reads 0
   spares: revision bit 1 moved to u_register_block.u_revision.g_bit\[0\].u_tie.g_high.u_cell on _015440_, reads 1
   equiv: voqs_top proved equal to the RTL
   groups: all limits met at FF in build/voqs_top_1_2/13_eco.odb
   gds-compare: PASS 7 layers changed (M1, M2, V1, V2, M3, V3, M4), no cell or placement differs

``make spares-eco-fault`` saw the spare check fail on a list that leaves
out a used spare (``spare_c23_nor2_0/Y drives eco_fab_reset_ready``) and
on a database whose REVISION reads 0x0100.

Worst paths
-----------

The ten worst setup paths at SS and hold paths at FF of the 1.2 top, in the
functional mode, from sign-off's timing of the ECO's layout. They are the
paths of release 1.1: the change adds no path near them.

=========  ============================================================================
setup, SS  path
=========  ============================================================================
+21.7 ps   ``grant_data[123]`` to ``u_grant_ingress.g_lane[3].port_item[27]``
+22.3 ps   ``grant_data[65]`` to ``u_grant_ingress.g_lane[2].port_item[1]``
+23.1 ps   ``grant_data[112]`` to ``u_grant_ingress.g_lane[3].port_item[16]``
+23.2 ps   ``grant_data[98]`` to ``u_grant_ingress.g_lane[3].port_item[2]``
+23.4 ps   ``grant_data[70]`` to ``u_grant_ingress.g_lane[2].port_item[6]``
+25.1 ps   ``grant_data[66]`` to ``u_grant_ingress.g_lane[2].port_item[2]``
+25.8 ps   ``grant_data[88]`` to ``u_grant_ingress.g_lane[2].port_item[24]``
+26.1 ps   ``grant_data[102]`` to ``u_grant_ingress.g_lane[3].port_item[6]``
+26.3 ps   ``grant_data[114]`` to ``u_grant_ingress.g_lane[3].port_item[18]``
+26.4 ps   ``grant_data[80]`` to ``u_grant_ingress.g_lane[2].port_item[16]``
=========  ============================================================================

=========  ============================================================================
hold, FF   path (scan input of the second flop from the first's QN)
=========  ============================================================================
+9.3 ps    ``u_dequeue_merge.read_slot[4]`` to ``read_slot[5]``
+10.0 ps   ``u_grant_ingress.g_lane[3].port_item[5]`` to ``port_item[15]``
+10.6 ps   ``u_backlog_ingress.g_lane[2].port_item[30]`` to ``port_item[28]``
+10.9 ps   ``u_backlog_ingress.g_lane[3].port_item[31]`` to ``port_item[29]``
+11.5 ps   ``g_column[1].u_backlog_stage.g_lane[3].item[10]`` to ``u_grant_stage.g_lane[3].item[16]``
+11.6 ps   ``u_grant_ingress.spine_valid[0]`` to ``credit[11]``
+11.7 ps   ``u_backlog_ingress.g_lane[2].first_item[30]`` to ``first_item[28]``
+11.7 ps   ``u_backlog_ingress.g_lane[1].port_item[29]`` to ``port_item[30]``
+11.7 ps   ``u_backlog_ingress.g_lane[2].first_item[28]`` to ``first_item[31]``
+12.3 ps   ``g_column[3].u_backlog_stage.g_lane[2].item[29]`` to ``u_control_stage.out_bist_start``
=========  ============================================================================

Release runs
------------

The release runs were made on the ``make signoff`` build from the clone
brought to ``0f382c4``, which holds the renewed ``runs/signoff.csv`` (only
records since ``bbc04f7``), one level at a time with its own output folder:

.. code-block:: sh

   signoff run signoff/voqs_top_1_2.toml --release -j 12 --out build/release/voqs_top_1_2
   signoff run signoff/voqs_slice.toml --release -j 14 --out build/release/voqs_slice

The top's run gave SIGNOFF PASS in 56 minutes, with the record check
passing against ``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       19 of 19 items passed, 331 s
   PASS  drc          3 of 3 items passed, 3337 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS voqs_top_1_2: 31 passed; not applicable: antenna, rebuilt, faults

The slice's run then gave SIGNOFF PASS in 14 minutes, with its figures as
recorded:

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS voqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make handoff LEVEL=voqs_slice`` and ``make handoff LEVEL=voqs_top
RELEASE=1.2`` on the ``make signoff`` build wrote the views, the top's from
the ECO's database and sign-off's extraction (``build/voqs_top_1_2/handoff/``,
13 files: GDS, LEF, Liberty at SS, TT and FF, each corner in a session of its
own, netlists, SPEF, the four modes' constraints and the scan chains). ``make
handoff-check LEVEL=voqs_top RELEASE=1.2`` loaded them as an integrator does
and passed in every mode and for the block's own view, with every port path
at most 0.2 ps above sign-off and up to 91.5 ps below, as in release 1.1:

.. code-block:: text

   handoff-check: macro read voqs_top.lef and voqs_top_SS.lib, voqs_top_TT.lib, voqs_top_FF.lib; wrapper voqs_top_wrapper.v links u_block to them; 601 pins agree in the netlist, LEF and Liberty
   handoff-check: func SS setup inputs: worst 2.6 ps, grant_data[123] to u_grant_ingress.g_lane[3].port_item[27]$_DFFE_PP_/D; sign-off 21.7 ps (...), -19.1 ps
   handoff-check: func PASS
   handoff-check: shift PASS
   handoff-check: capture PASS
   handoff-check: bist PASS
   handoff-check: macro PASS
   handoff-check: voqs_top PASS

Layout and used spares
----------------------

.. figure:: images/release_1_2_top_spares.png
   :width: 600

   The 1.2 top's placement (make spare-picture LEVEL=voqs_top RELEASE=1.2):
   spares in red, the three used spares in green, drawn 6 um wide so that
   they show.

.. figure:: images/release_1_2_top_spares_zoom.png
   :width: 600

   The spine from x 160 to 240 um and y 190 to 230 um: the NOR2 and OR2 of
   cluster 23 at x 194 to 195 um and the AND2 of cluster 24 at x 219 um.

Bench and mutants
-----------------

The top bench's ``+test=resets`` now ends with the fabric reset sweep
(``+test=fabric_reset`` runs it alone): the pin falls at nine offsets from
0.005 to 2.495 ns after a ``fab_clk`` edge and rises at the same nine, 81
resets, with an illegal access, a core read or a core write sampled at each
edge from two before the fall to one after the synchronized reset falls.
Sign-off allows twelve runs, so the sweep has no run of its own in the
design description. On the 1.2 RTL in the simulator of tools/ it reported
``fabric_reset: 81 resets, 652 data phases checked, 499 dropped in reset``
and passed. The 1.2 bench on release 1.1's RTL failed (``fab_clk edge 4
after fab_rst_n fell: ahb_readyout 0 ahb_resp 0, expected 1 and 0`` and
``read 0x0030: 0x00000101, expected 0x00000102``, 667 errors), and so did
three copies of the 1.2 RTL, each without one of the gates' terms. All
thirteen runs passed in gate simulation of the ECO's netlist with the
slices' final netlists, run by hand with scratch scripts that are not part
of the repository; sign-off's gatesim of the ECO's netlist passed too.

Sign-off's default draw of mutants on the 1.2 RTL first left 114 (a
wheel's ``start_pending`` stuck at 1) alive, which needs a walk that starts
while the pop buffer is full. The classes run gained a phase with the
dequeue ports ready a quarter of the time, which reaches that case in all
16 pipelines, and the draw then caught 28 of 30 and 20 of 20 in control.
The two survivors are release 1.1's 5 (an arbiter compare, proved equal)
and 28 (a delay chain tap, caught by the bound shift clock check). A second
draw (``--seed 2``) caught 27 of 30 and 15 of 20, and none of its eight
survivors lies in what release 1.2 changes (the arbiter's busy
compares 5, 90, 92 and 101, the class mask 93, the pipeline's scrub 103
and BIST's ``write_phase`` 2 in the slice, and a delay chain mux 29 in the
top's test controller). None has an answer yet.


Still open
----------

- The eight survivors of the second mutant draw have no answer.
- A STATUS read in the first access after a fabric reset returns
  0x00000000, not ``core_ready``, in both releases (8 of 8 such reads in the
  sweep): the status synchronizer is reset with the fabric side and has not
  refilled. The specification does not say what that read returns, so the
  bench does not check it.
- Release 1.1's own bench fails ``+test=resets`` in gate simulation with the
  simulator of tools/ (11 errors), from a race of a reset fall at a clock
  edge that the 1.2 bench handles. No 1.1 check runs that simulation, and
  1.1's sign-off gatesim passed.
- The unused spares leave 485 cells beyond 30 um of an AND2 (up to
  37.2 um) and 162 beyond 30 um of an OR2 (up to 36.0 um).
- The pin's path to ``ahb_readyout`` has no figure of its own in shift (the
  report lists each endpoint's worst path), only the bound above.
- Sign-off's crossing check has no entry for the pin's path to the port,
  since it finds no crossing there.
- The gate-level runs of the bench on the ECO's netlist in the simulator of
  tools/ have no make target. Sign-off's gatesim covers the same runs in
  Verilator.
- The new CI steps were not run as one CI pass before this record. Each
  target that they call passed in the ``make signoff`` run or on its own
  (the bench, mutants and frozen runs of sign-off, ``make
  gds-compare-fault``, ``make spares-eco-fault``).

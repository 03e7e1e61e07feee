=================
Integration notes
=================

The scheduler is delivered as one hard block, ``voqs_top``, of 452.08 x
380.56 um. It holds eight instances of one hardened partition,
``voqs_slice`` (101.52 x 152.28 um), in two rows of four about a horizontal
spine, and its own logic (grant and backlog ingress, dequeue merge, time
base, register block and test controller) stands in the spine. You place
the block, connect its signal pins on the west, east and north edges,
land the bump array on its M9 supply straps, and leave the process
monitor's keep-out in the spine free of your own cells and wiring on M1 to
M7. The streaming and AHB ports are registered next to their pins, and
``ahb_readyout`` and ``ahb_resp`` pass a gate of the fabric reset after
their registers (the interface specification, section Fabric reset at the
AHB port).

These notes describe release 2.0, whose REVISION reads 0x00000200. The
top is laid out anew from the release's sources, and the slice is release
1.1's, unchanged, so its layout, netlist and views are those of release
1.1.

Figures come from the runs named in section Runs behind the figures. A
figure marked as an estimate rests on the register files' typical-only
views or on the slice's abstract. Every timing figure from the sign-off of
the top is such an estimate, because that sign-off times the slices by their
abstract. Flat timing of both levels' netlists checks the same paths across
the slice boundary, but it reads the top's input ports a few ps
optimistic (section Known limits).

Outline
=======

The origin is the lower-left corner of the die, and the block is drawn in
R0. Every coordinate below is in um from that origin. The floorplan
derives them from the slice's size, the margins, the channels and the
spine.

==========================  ======================================================
item                        place
==========================  ======================================================
die                         x 0 to 452.08, y 0 to 380.56 (1.188:1)
bottom row, slices 0 to 3   y 8.10 to 160.38, placed R0
spine                       y 160.38 to 220.05 (59.67 um)
top row, slices 4 to 7      y 220.05 to 372.33, placed MX
column ``k``                slices ``k`` and ``k+4``, from x 8.064 + 111.456k
                            (8.064, 119.520, 230.976, 342.432), 101.52 um wide
channels between columns    9.936 um
process monitor keep-out    x 94.552 to 134.552, y 170.215 to 210.215
==========================  ======================================================

Each slice's port edge faces the spine. The slices' own signal pins lie
within the middle 56 um of that edge (x 22.76 to 78.76 in the slice), so no
slice pin faces the keep-out.

Pins
====

The block has 601 signal pins and two supply pins. All signal pins sit on
the die edge in the layers below, and every pin carries its label in the
GDS.

.. list-table::
   :header-rows: 1
   :widths: 10 46 12 32

   * - edge
     - pins
     - layers
     - span
   * - west (x 0)
     - ``grant_valid[3:0]``, ``grant_data[127:0]``, ``grant_ready[3:0]``
     - M4, M6
     - y 170.70 to 201.95, within the spine
   * - east (x 452.08)
     - ``backlog_valid[3:0]``, ``backlog_data[127:0]``,
       ``backlog_ready[3:0]``, ``deq_valid[3:0]``, ``deq_data[191:0]``,
       ``deq_ready[3:0]``
     - M4, M6
     - y 166.67 to 205.65, within the spine
   * - north (y 380.56)
     - ``clk`` (M5, x 226.33), ``rst_n`` (M5, x 222.11)
     - M5, M7
     - x 222.11 to 226.33, within x 222.04 to 230.04
   * - north
     - ``fab_clk`` (M7, x 221.01), ``fab_rst_n`` (M7, x 175.70),
       ``ahb_*``
     - M5, M7
     - x 161.87 to 221.01, and the unused ``ahb_trans[0]`` at x 156.06,
       within x 156.04 to 221.04
   * - north
     - ``scan_clk`` (M5, x 231.13), ``test_mode`` (M7, x 232.72),
       ``scan_en`` (M5, x 244.96)
     - M5, M7
     - x 231.13 to 244.96, within x 231.04 to 296.04
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - M5, M7
     - above the column of each chain's slice, 10 um in from its sides
       (x 31.84 to 366.54), listed per chain in the scan and BIST
       description, section Chains
   * - top of the block
     - ``VDD`` (72 straps), ``VSS`` (73 straps)
     - M9
     - vertical 2.0 um straps, alternating every 3.0 um from x 10.046 to
       442.046, each from y 8.09 to 372.34

What each port carries, its clock and its protocol are in the interface
specification, section Top-level ports. The block reads no ``ahb_trans[0]``,
because it handles BUSY like IDLE.

The block routes signals on M2 to M7 and uses M8 and M9 for power over its
whole outline, so you have no routing layer over it.

Process monitor keep-out
========================

The keep-out is a 40 x 40 um square for the die's process monitor, at x
94.552 to 134.552 and y 170.215 to 210.215. It is centred on the channel
between columns 0 and 1 and on the spine. You place the monitor inside it.

The block leaves the square as follows:

* No standard cell is placed over the keep-out's width, widened by 2 um on
  each side, anywhere in the spine (x 92.552 to 136.552, y 160.38 to
  220.05), so the bands of about 9.8 um above and below the square hold no
  cells either. The 2 um keep the cells on each side clear of the router's
  wires at the square's corners. The lanes to
  column 0 pass through those bands.
* No wire, via or pin on M1 to M7 lies over the square. The M7 supply straps
  stop just short of its edges.
* The M8 and M9 supply mesh runs over the square unbroken, and one VSS
  bump stands above it (section Bumps and power).
* The nearest slice pins are about 7.7 um from its west and east edges.

The block provides no pin, feedthrough or route for the monitor.

Bumps and power
===============

The block has one supply domain, ``VDD`` and ``VSS``. Its supply pins are
the M9 straps, and nothing of the block lies above M9. The bump array that
sign-off took as the supply is:

==========================  ======================================================
item                        value
==========================  ======================================================
array                       9 columns by 7 rows, 63 bumps, 50 um pitch
first bump (column 0,       x 26.04, y 40.28, so column ``c`` is at x 26.04 + 50c
row 0)                      and row ``r`` at y 40.28 + 50r
nets                        a checkerboard, ``VDD`` where ``c + r`` is even (32
                            bumps) and ``VSS`` where it is odd (31 bumps)
over the keep-out           the ``VSS`` bump at column 2, row 3 (x 126.04, y 190.28)
pad                         16 um, feeding every M9 strap of its own net under it
==========================  ======================================================

You land each bump on the M9 straps of its net under its 16 um pad. Sign-off
took every bump as an ideal source at three points along each such strap,
258 points on ``VDD`` and 249 on ``VSS``. Bumps at other places, or a pad
that reaches fewer straps, change the drop below.

The specification's limit is a static drop of 3% a rail at 1.25 times the
measured power, that is 2.4% at the measured power. The specification,
section Power grid, shares it out as 2.0% for the top and 0.4% for the
slice, because the drops of the two levels add. All figures in this table
are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - case, rail
     - top (share 2.0%)
     - slice (share 0.4%)
   * - functional, ``VDD``
     - 1.567% (11.0 mV)
     - 0.196% (1.37 mV)
   * - functional, ``VSS``
     - 1.409% (9.86 mV)
     - 0.185% (1.29 mV)
   * - shift, ``VDD``
     - 0.694% (4.86 mV)
     - 0.049% (0.35 mV)
   * - shift, ``VSS``
     - 0.623% (4.36 mV)
     - 0.051% (0.36 mV)

The top's figures come from sign-off a4e977d and the slice's from sign-off
e9aad92. Each level's functional case averages power over its bench's
full-rate workload window (3,000 cycles at the top, 4,000 in the slice).
There the top draws 421.2 mW with the slices, and the slice's own case
gives 49.9 mW. The shift cases run random-fill shift at 200 MHz, where the
top draws 188.4 mW and counts each slice at 22.0 mW, against the 22.2 mW of
the slice's own shift case. Power is taken at TT. The drop of the block is
the sum of a row, which must stay below 2.4%. Each level's figure is its
worst point, and the two lie in different places, so the sum is an upper
bound.

Both analyses start at the bumps as ideal sources. The share plan gives the
whole 2.4% to the two levels, and the package, bumps and redistribution
above them are in neither analysis. What a row leaves below 2.4% is margin
in the figures of the block and not a budget that the specification gives
the chip, so agree with the block owner how the chip's own drop counts
against the 3%.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - clock
     - source
     - period
     - mean clock arrival in ns, SS / TT / FF
   * - ``clk``
     - the chip's core clock
     - 0.851 ns
     - 0.5886 / 0.4224 / 0.3271
   * - ``fab_clk``
     - the chip's fabric clock, the clock of the AHB master, asynchronous
       to ``clk``
     - 2.5 ns
     - 0.5576 / 0.3765 / 0.2761
   * - ``scan_clk``
     - a test pin, driven by the tester in shift only
     - 5.0 ns
     - 0.6584 / 0.4703 / 0.3619
       for group 0, and groups
       1 to 3 a quarter period apart (the scan and BIST description, section
       Shift)

The arrivals are the means over the port registers in sign-off a4e977d,
and count from the pin. You balance the chip's clock tree against them,
because the port budgets below count from them. At SS the port registers of
``clk`` lie within +15.3 ps (u_grant_ingress.g_lane[1].port_item[28]/CLK)
of that mean, and those of ``fab_clk`` within +6.8 ps
(u_register_block.u_crossing.request_toggle/CLK).

``clk`` reaches the top's registers and all eight slices through four group
muxes in the test controller, which pass ``clk`` in every mode but shift.
``fab_clk`` passes a mux of its own. In shift the muxes pass ``scan_clk``
through delay chains instead, and ``clk`` and ``fab_clk`` must be held low.
The two functional clocks need no fixed phase relation. The register block
crosses between them with request and acknowledge toggles, and the
constraints bound those paths by one ``clk`` period.

Port timing
===========

The external delays are those of the interface specification, section Port
timing. The constraints of the block add the driver and load that you should
match, and count every delay from the mean clock arrival in the table
above. Minimum delays are 0 in every row.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - ``grant_valid``, ``grant_data``
     - ``clk``
     - 465 ps
     -
   * - ``grant_ready``
     - ``clk``
     -
     - 465 ps
   * - ``backlog_valid``, ``backlog_data``, ``deq_ready``
     - ``clk``
     - 380 ps
     -
   * - ``backlog_ready``, ``deq_valid``, ``deq_data``
     - ``clk``
     -
     - 380 ps
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_write``, ``ahb_trans``,
       ``ahb_size``, ``ahb_wdata``, ``ahb_ready``
     - ``fab_clk``
     - 1.0 ns
     -
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - ``fab_clk``
     -
     - 1.0 ns
   * - ``scan_in`` in func, capture and BIST
     - ``clk``
     - 340 ps
     -
   * - ``scan_out`` in func, capture and BIST
     - ``clk``
     -
     - 340 ps
   * - ``rst_n``, ``fab_rst_n``
     - none
     - at most 851 ps to the first synchronizer stages, hold not checked
     -
   * - ``fab_rst_n`` to ``ahb_readyout``
     - ``fab_clk``
     - 1.0 ns
     - 1.0 ns

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 4 fF. In sign-off a4e977d the worst setup path at SS is +24.7 ps
(deq_ready[1] to u_dequeue_merge.g_output[1].second_command[33]/D), and the
worst output setup path is +154.2 ps (u_grant_ingress.in_ready[1]/QN to
grant_ready[1]). The worst output hold path is +64.3 ps
(u_dequeue_merge.deq_valid[3]/QN to deq_valid[3]) at FF. All three are
estimates. The scan ports carry no function in
these modes, and your side of them gets 40% of the period, the share of one
side of a slice boundary. Their shift-mode times are in the scan and BIST
description, section Shift. ``test_mode`` and ``scan_en`` have no delay in
any mode, because each mode holds them by case analysis and they change
only while every clock is stopped low.

``fab_rst_n`` also reaches ``ahb_readyout`` through two gates, which hold
the output high while the fabric reset is asserted. The reset pins' 851 ps
bound and their unchecked hold apply only to the paths into the
synchronizers' first stages, and the pin's path to ``ahb_readyout`` has a
bound of its own in the functional, capture and BIST modes. Because the bus releases HRESETn from a ``fab_clk`` edge, the pin is
taken as an AHB input and the path gets ``set_max_delay 1500``, the 2.5 ns
period less the input's 1.0 ns. The port's 1.0 ns output delay counts
against it, which leaves 0.5 ns inside the block, and hold is checked
against the same edge. In shift the tester changes ``fab_rst_n`` with the
other inputs, after it has read the outputs, so the level that the pin
gives ``ahb_readyout`` is first read one shift cycle later, and the path
has a multicycle of two shift cycles. The top bench asserts that
``fab_rst_n`` holds still through shift.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``fab_rst_n`` to ``ahb_readyout``
     - mode
     - corner
     - slack
   * - setup
     - func
     - SS
     - +275.8 ps
   * - hold
     - func
     - FF
     - +119.1 ps
   * - setup
     - shift
     - SS
     - at least +3,575.9 ps

These figures come from sign-off a4e977d, where the capture and BIST modes
read exactly as func. In shift the table gives the worst path into the port,
and the pin's own path, with its two shift cycles, has at least that slack.

Resets
======

Both resets are active low and may be asserted at any time, unrelated to
the clocks. Each pin passes a two-flop synchronizer in both clock domains,
which synchronizes its assertion and its release. Both clocks must run
while either reset is low. The minimum length of each pin, the cycles around
each edge in which transfers are still taken, and the time until the ports
are ready again are given in the interface specification, section Resets.

``fab_rst_n`` must be the bus's HRESETn, the reset of the AHB masters that
reach the block, so that the masters are in reset whenever the block's
fabric side is. The slave drives ``ahb_readyout`` high while its side is
in reset, and a master that went on issuing transfers then would see them
end with OKAY and no effect. The pin's release must arrive
within the 1.0 ns of an AHB input after a ``fab_clk`` edge, as HRESETn is
released synchronously to the bus clock (section Port timing).

At power-up you hold both resets low for at least that length, with both
clocks running, and then release them. The specification sets no order
between the two releases. After ``rst_n`` rises the core sweeps its
memories, and the ports stay not ready until the sweep ends. Your software
waits until STATUS reads core_ready and then writes GRANULARITY and the
rates, because a core reset leaves every port without a valid rate
(the interface specification, section Leaving reset).

A fabric reset alone resets the AHB slave and the crossing and leaves
scheduling running. It does not affect STATUS, so the first access after
it reads the core's status. A core reset alone clears all scheduling state and the
configuration that the core holds.

Register files
==============

The 80 register files are the kit's ``fakeregfile_128x64`` and
``fakeregfile_64x64``. The kit gives them a typical view only, and no
layout. That has these consequences:

* Timing through them is an estimate. The constraints derate their cells by
  10% early and late at every corner, twice the 5% of the other cells.
* Power and IR drop are estimates. Sign-off adds the specification's 1.8 mW
  for each 128x64 and 1.2 mW for each 64x64 macro at full rate (0.306 and
  0.204 mW in shift) to the register files' own typical Liberty power. The
  activity comes from simulation without cell delays, so glitch power is
  left out.
* The GDS holds each register file as an empty cell with its LEF pins, and
  DRC and LVS took them as black boxes. A layout of the same footprint
  (8.36 x 33.6 um and 8.36 x 28.0 um) and pins must stand in for each
  before tape-out, and timing, power and IR drop must then be repeated
  with its views.

The Liberty views of both levels carry arcs at the ports only, and no such
arc passes a register file, because the ports are registered. The views
still assume that the slices meet timing inside, which rests on the
estimates above.

Hand-off views
==============

``make handoff LEVEL=voqs_slice`` and ``make handoff LEVEL=voqs_top``
write the views of each level into ``build/LEVEL/handoff/``, as
``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL_SS.lib`` (and TT, FF), ``LEVEL.v``,
``LEVEL_logic.v``, ``LEVEL.spef``, ``LEVEL_MODE_CORNER.sdc``,
``LEVEL_scan_chains.txt`` and ``manifest.txt``. Each level's views need
that level's sign-off run first, because they take its extraction and its
reference registers (section Hand-off timing against sign-off). ``make
handoff-check LEVEL=...`` then loads a level's views as you would, also in
a small wrapper, and compares their port timing with that level's
sign-off. You need the slice's netlist and SPEF as well as the top's,
because the top's netlist and parasitics hold the slices as instances of
``voqs_slice``. The top's GDS already holds the slice's layout. The
slice's views hold release 1.1's unchanged slice.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - merged GDS
     - The final layout with the kit's cell layouts merged in, and at the
       top the slice's layout placed eight times. Register files are empty
       cells with pins.
   * - LEF abstract
     - Outline, signal and supply pins, and obstructions.
   * - Liberty, SS, TT and FF
     - One timing library a corner, arcs at the ports only.
   * - final netlist, two forms
     - The final netlist as routed, and the same netlist without
       physical-only cells.
   * - SPEF, maximum and minimum RC
     - Sign-off's parasitics of the level's own nets. The kit has one
       extraction corner, so one file (``LEVEL.spef``) serves as both.
   * - SDC, one per mode and corner
     - ``func``, ``shift``, ``capture`` and ``bist`` at SS, TT and FF, with
       the port delays given as numbers.
   * - scan chain file
     - Every scan cell of every chain, in shift order, with its chain's pins
       and shift group.
   * - manifest
     - Each file's size and checksum, and the commit it was built from.

Reading the views
-----------------

**Manifest.** Check every file against its size and checksum before you use
it, and keep the commit with your own records. The views of the two levels
belong together only when their manifests name the same commit.

**GDS.** The top cell is the level's name. At the top, the eight slices are
instances of the cell ``voqs_slice``, the same cell that the slice's own
GDS holds. The register files are the cells ``fakeregfile_128x64`` and
``fakeregfile_64x64``, empty but for their pins. Layers follow the kit's
layer map. Every port has its label on its pin.

**LEF.** The macro is ``CLASS BLOCK`` with its origin at the lower-left
corner and its ``SIZE`` the die given in section Outline. Signal pins are
small rectangles at the die edge on the layers of section Pins. The supply
pins are ``VDD`` and ``VSS``, on M9 at the top (and on M6 straps in the
slice). The obstructions cover the whole outline on every layer that the
level uses, so the abstract does not show the keep-out. Take its place from
section Process monitor keep-out.

**Liberty.** Each corner was written in a session of its own, because a
session that holds several corners gives every view the slow corner's
clock-to-output. The arcs come from the functional constraints, read without
driving cells, so that the driver of the clock pin is not counted into every
arc. The clock pin holds the level's own clock latency as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The corners are SS
(0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The libraries hold
timing only, and no power. They describe the functional mode, so you time
the test modes with the netlist, the SPEF and the SDC of that mode. The
slice's libraries are timed on the final stage's extraction, because they
are the abstract with which the top was laid out and signed off. The top's
are timed on sign-off's extraction.

**Netlists.** The routed netlist contains the fill and tap cells, which
have no logic. The other form leaves them out, so that a simulator or a
timer needs no model of them. At the top, each slice is an instance of the
module ``voqs_slice``, which the slice's netlist supplies. The register
files are instances of the kit's macros. Simulate them with the project's
own models in ``sim/macros``, because the kit's models have the wrong
ports. The kit ships behavioural models of the
RVT cells only, so LVT and SLVT cells need the same models under their own
names. The project's netlist simulations run with the cells' specify blocks
off.

**SPEF.** Each level's SPEF covers its own nets. At the top the slices are
instances whose pins end the nets. To time the block flat, read the top's
SPEF and one copy of the slice's SPEF for each of the eight instances,
under that instance's path. Sign-off itself timed every corner on one
extraction (section Known limits).

**SDC.** There is one file for each mode and corner, and you time each
corner with its own file. Each reads on its own, without the sign-off
installation, because the port delays are plain numbers where the
project's own constraints count them from the mean clock arrival. Every
mode has 25 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation, derates the register files by 10% wherever they are linked, and
times the built clock trees as propagated clocks. The modes of the top differ
in these ways:

=========  ==============================================================
mode       what the file sets
=========  ==============================================================
func       ``test_mode`` and ``scan_en`` held 0 by case analysis,
           ``clk`` and ``fab_clk`` with the port budgets above and the
           bounded crossings between them
capture    ``test_mode`` 1 and ``scan_en`` 0, otherwise as func
bist       as func. The wrappers' BIST select lies inside the slices'
           views, so this mode times the top's BIST sequencing with
           functional clocking. The slice's file holds every wrapper on
           its BIST port by case analysis.
shift      ``test_mode`` and ``scan_en`` held 1. ``scan_clk`` at 5.0 ns
           with one generated clock at each group mux output
           (``u_test_controller.g_group[g].u_mux.u_mux/Y``) and one for the
           fabric registers (``u_test_controller.u_fab_mux.u_mux/Y``),
           the tester's port times, and false paths to every scan flop's
           D pin, every clock gate's enable and the slices' functional
           inputs, with the reason above each
=========  ==============================================================

The slice's files set the same case analysis in each mode, time one clock
on its ``clk`` pin (``clk`` at 0.851 ns, or ``scan_clk`` at 5.0 ns in
shift) and give every port 60% of the period outside the slice, because
slice ports are registered on both sides of the boundary and each side gets
40% with 20% for the wire. Every exception in the files has
its reason written above it.

Each file counts a clock's port delays from the clock pin of one
register, the one that sign-off counted them from at that corner. Sign-off
takes the register nearest the mean clock arrival at each corner on its own
extraction, so the register differs between corners, and the timer keeps
one reference pin for each port and clock edge. With the register of its
own corner, each file times every port path exactly as sign-off did. The
head of each file names its registers. The functional files name these,
and the other modes of a level name the same ones for their clock
(``scan_clk`` in the slice's shift mode, ``scan_clk_group0`` in the
top's):

.. list-table::
   :header-rows: 1
   :widths: 10 10 8 72

   * - level
     - clock
     - corner
     - reference pin
   * - top
     - ``clk``
     - SS
     - ``u_dequeue_merge.g_lane[3].g_entry[2].entry[15]$_DFFE_PP_/CLK``
   * - top
     - ``clk``
     - TT
     - ``g_column[3].u_config_stage.out_wdata[4]$_DFFE_PP_/CLK``
   * - top
     - ``clk``
     - FF
     - ``u_backlog_ingress.g_lane[3].second_item[29]$_DFFE_PP_/CLK``
   * - top
     - ``fab_clk``
     - all
     - ``u_core_reset_fab_sync.meta$_DFF_P_/CLK``
   * - slice
     - ``clk``
     - SS
     - ``g_pipeline[0].u_pipeline.insert_time_s5[8]$_DFF_P_/CLK``
   * - slice
     - ``clk``
     - TT
     - ``g_pipeline[0].u_pipeline.u_arbiter.scrub_port[0]$_SDFFE_PP0P_/CLK``
   * - slice
     - ``clk``
     - FF
     - ``g_pipeline[1].u_pipeline.lane_queue[14]$_DFF_P_/CLK``

**Scan chain file.** It lists every scan cell of every chain in shift order
with its chain's ``scan_in`` and ``scan_out`` pins and its shift group. The
scan and BIST description, section Chain file, explains how to read it.

Hand-off timing against sign-off
--------------------------------

``make handoff-check LEVEL=voqs_slice`` and ``make handoff-check
LEVEL=voqs_top`` time every port path that sign-off lists as an endpoint's
worst path again on the netlist, the SPEF and the SDC of each mode, at SS
and FF, each corner in a session of its own. They use OpenROAD's timer,
which sign-off runs, and read copies of the kit's sequential Liberty whose
clock gates' clock-to-output arcs carry no condition, because that timer
passes no clock edge through such an arc. Use the same copies if you time
the views with OpenROAD. A path fails when it reads more than 1 ps more
slack than in sign-off, or any negative slack. The check also links the
level's LEF and Liberty views in a wrapper and times its ports through
them against the netlist's figures.

The views are timed on sign-off's own extraction of the final layout
(``build/signoff/LEVEL/parasitics/SS.spef``, which ``make handoff`` copies
as the hand-off SPEF), so that they are held to the extraction that
sign-off judged.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - level
     - port paths timed again
     - here minus sign-off
     - worst in the views, setup at SS
     - worst in the views, hold at FF
   * - slice
     - 6,752
     - 0.0 ps
     - +78.9 ps (``time_now[23]``)
     - +12.3 ps (``grant_data[44]``)
   * - top
     - 13,392
     - 0.0 ps
     - +24.7 ps (``deq_ready[1]``)
     - +24.3 ps (``backlog_data[66]``)

Every path reads within 0.05 ps of sign-off, in every mode at SS and FF,
and shift reads ``ahb_rdata[31]`` with +50.9 ps of hold at FF as sign-off
does. Through the Liberty views in the wrapper, where every port register
has one clock arrival, the ports read up to 3.0 ps (slice) and 8.0 ps (top)
more setup slack at SS than the netlist, within the port registers' spread
that the check allows there. The top's worst input through its Liberty
view is +32.7 ps at SS (``deq_ready[0]``), and the worst input hold +23.8
ps at SS (``backlog_data[87]``).

These figures come from ``make handoff-check`` at both levels on the
``make signoff`` build of release 2.0 (sign-off a4e977d), with the views
written by the scripts of commit ``6d854b9`` (record Hand-off views
of release 2.0).

Results at hand-off
===================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice
     - top
   * - verdict, sign-off and release run
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks passed; the top's release run on the same
       build SIGNOFF PASS, 30 passed
   * - setup slack, SS, func (estimate)
     - +31.1 ps
     - +24.7 ps, and +22.9 ps flat
   * - hold slack, FF, every mode (estimate)
     - +11.7 ps
     - +8.0 ps, and +8.3 ps flat
   * - router violations, DRC in drawn windows
     - 0, 0 in 36 of 176 windows (0 in 139 over 11 draws)
     - 0, 0 in 359 of 1,794 windows (no further draw)
   * - utilization, final
     - 64.8%
     -
   * - power on the workload at TT (estimate)
     - 49.9 mW
     - 421.2 mW with the slices
   * - cells after synthesis
     - 41,763
     - 43,478

The slice's figures come from the ``make signoff`` run of e9aad92, the
further DRC draws of the slice (seeds 1 to 10) ran on that build, and the
``make signoff`` runs of bbc04f7 and a4e977d rebuilt the same slice and
signed it off again with the same figures. The top's figures come from
sign-off a4e977d, the flat ones from its project checks on the same final
netlists and layout.

Known limits
============

* The register files have no layout in the GDS and a typical view only.
  Timing through them, power and IR drop are estimates.
* Sign-off timed SS, TT and FF on one extraction of the wires. The
  hand-off's SPEF of the maximum and minimum RC corners was not part of
  it.
* Sign-off of the top times the slices by their Liberty abstract. Flat
  timing of both levels' netlists and SPEF times the whole paths, but it
  takes the mean clock arrival over every register of the hierarchy, so it
  reads the top's input ports optimistic. On the worst input setup path at
  FF in sign-off a4e977d (``grant_data[94]``) its input delay counts from
  337.6 ps, where sign-off counts from 350.1 ps. The flat report at SS
  holds no setup path from an input port, so the two were not compared
  at SS.
* The top's worst input setup slack in sign-off is +24.7 ps, on the path
  from ``deq_ready[1]`` to its port register, so an input that arrives
  later than the specification allows can fail timing.
* DRC ran on draws of windows. Eleven draws covered 139 of the slice's 176
  windows (sign-off e9aad92 and its further draws). At the top only the
  default draw of sign-off a4e977d ran, on 359 of the 1,794 windows, and
  no further draw was made. No draw found a violation. Markers of
  rules that stock blocks of the kit break too are not judged. The slice's
  default draw held 20,679 such markers in 11 rules, and the top's 806,603
  in 15 rules.
* The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal
  and vias to the cells' pins and extracted no devices, and at the top it
  traced the slices to their pins only.
* IR drop is static, from ideal sources at the bumps. No dynamic drop or
  electromigration analysis was run.

Runs behind the figures
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - run
     - commit
     - run record
   * - sign-off e9aad92
     - ``e9aad92``
     - Release 1.1. The make signoff run of the release 1.1 design, whose
       slice release 2.0 keeps, and the slice's further DRC draws.
   * - sign-off bbc04f7
     - ``bbc04f7``
     - Release 1.2. The make signoff run that rebuilt the same slice and
       signed it off again.
   * - sign-off a4e977d
     - ``a4e977d``
     - Release 2.0. The make signoff run of the release 2.0 top with its
       shift case and the project's checks.
   * - hand-off 6d854b9
     - ``6d854b9``
     - Hand-off views of release 2.0. The views of both levels and their
       check, written on the build of sign-off a4e977d.

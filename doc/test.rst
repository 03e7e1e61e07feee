==========================
Scan and BIST description
==========================

Every register of the scheduler is a scan flop, the kit's ``SDFH``, which
passes its bit on through its inverted output ``QN``. The 73,294 scan flops
(7,772 in each of the eight slices and 11,118 at the top) form 16 chains.
Chain ``k`` runs from ``scan_in[k]`` through one of the two chains of slice
``k / 2`` (rounded down) and then through a segment of the top's registers
to ``scan_out[k]``. In shift, ``scan_clk`` reaches the registers in four
groups, each a quarter of the shift period after the one before, so that not
all registers switch at once. Group ``g`` is the column of slices ``g`` and
``g+4``, and the top's registers join group 0. Every clock gate opens when
``scan_en`` is high, so shift sees a free-running clock everywhere.

The 80 register files are not on the chains. Each slice has a March C-
engine for its ten register files, which you start and read over AHB.

The spare flops (``spare_cNN_sdfh_I``, 48 in each slice and 68 at the top)
are not on the chains either. They are unused ``SDFHx1`` cells of the spare
cell clusters, with clock, scan enable, scan input and data tied low and the
output open, and the counts above leave them out. Full scan covers every
functional flop. A metal change that puts a spare flop to use must also
connect its clock to the tree beside it and its scan enable to the
``scan_en`` tree, and stitch it into its chain between two neighbouring
flops, all in metal. The chain file and the chain's length then change with
it, and ``make scan-shift`` must pass again.

Figures come from the runs named in section Runs behind the figures. The
slice is release 1.1's, unchanged, and the top is laid out anew for release
2.0. A figure marked as an estimate rests on the register files'
typical-only views or on the slice's abstract. Every timing figure from the
sign-off of the top is such an estimate, because that sign-off times the
slices by their abstract.

Modes and pin settings
======================

The modes, and the rules for changing ``test_mode`` and ``scan_en``, are
given in the interface specification, section Test. The table adds how you
hold the other pins.

.. list-table::
   :header-rows: 1
   :widths: 12 10 9 23 23 23

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - resets
     - other inputs
   * - function
     - 0
     - 0
     - ``clk`` and ``fab_clk`` running, ``scan_clk`` low
     - as the application needs
     - as the application needs
   * - BIST
     - 0
     - 0
     - ``clk`` and ``fab_clk`` running, ``scan_clk`` low
     - both high
     - AHB as in section Memory BIST, ``deq_ready`` high
   * - shift
     - 1
     - 1
     - ``scan_clk`` at up to 200 MHz, ``clk`` and ``fab_clk`` low
     - static, either value
     - static, ``scan_in`` as in section Shift
   * - capture
     - 1
     - 0
     - ``clk`` pulsed at speed, ``fab_clk`` as the pattern needs,
       ``scan_clk`` low
     - static
     - as the pattern needs

In shift, ``test_mode`` and ``scan_en`` together switch the four group
clock muxes and the ``fab_clk`` mux to the delayed ``scan_clk``. In every
other mode the muxes pass ``clk`` and ``fab_clk``. The muxes have no glitch
protection of their own, and they rely on the clocks being low when
``scan_en`` changes.

Changing modes
--------------

Use this order to shift in, capture and shift out:

====  ====================================================================
step  action
====  ====================================================================
1     Stop ``clk`` and ``fab_clk`` low, and hold the resets and functional
      inputs static.
2     Set ``test_mode`` to 1. It may change only while every clock is
      stopped low.
3     With ``scan_clk``, ``clk`` and ``fab_clk`` low for at least 10 ns, set
      ``scan_en`` to 1, and keep all three low for 10 ns more.
4     Run ``scan_clk`` for as many cycles as the longest chain you load
      (4,581 cycles for a full load).
5     Stop ``scan_clk`` low. After 10 ns set ``scan_en`` to 0, and wait 10 ns
      more.
6     Pulse ``clk`` (and ``fab_clk`` where the pattern needs it) for the
      capture.
7     Stop the clocks low and repeat from step 3 to shift the result out
      while the next pattern goes in.
8     To leave test, set ``scan_en`` to 0 by the rule of step 3, then
      ``test_mode`` to 0, and assert both resets with both clocks running.
====  ====================================================================

The 10 ns gaps are the interface specification's (section Test). Group 3's
clock falls up to 4.3 ns after group 0's at SS (3.75 ns with the 15%
tolerance), and group 0's own arrival comes on top of that, so a mux that
switched earlier would cut its last pulse short.

You reset both domains before functional use, because the chains leave
arbitrary data in every register and the register files keep whatever
capture wrote into them. The bench's shift run returns to function in this
way and then checks the reset entry and a clean start.

Shift
=====

Shift clock groups
------------------

``scan_clk`` reaches group 0 directly and groups 1 to 3 through cascaded
delay chains of 19, 19 and 18 ``HB4xp67`` cells in the test controller. The
clock tree stage set each cell's flavour to bring every step to a quarter of
the 5.0 ns period at SS. At FF a cell takes about half its SS delay, and
the specification asks only that the FF steps be reported.

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 16 16 16

   * - group
     - registers
     - after group 0, SS
     - step, SS
     - after group 0, FF
     - step, FF
   * - 0
     - slices 0 and 4, the top's registers
     - 0
     -
     - 0
     -
   * - 1
     - slices 1 and 5
     - 1,255.1 ps
     - 1,255.1 ps
     - 654.2 ps
     - 654.2 ps
   * - 2
     - slices 2 and 6
     - 2,509.0 ps
     - 1,253.9 ps
     - 1,335.8 ps
     - 681.6 ps
   * - 3
     - slices 3 and 7
     - 3,753.1 ps
     - 1,244.1 ps
     - 2,011.1 ps
     - 675.3 ps

These figures are estimates (sign-off a4e977d), because each slice's arrival
includes the latency of the slice's abstract. The specification's limits are
a step of 1.25 ns within 15% at SS (1,062 to 1,438 ps) and at most 120 ps of
skew within a group. Group 0 has 57.7 ps of skew at SS and 45.1 ps at FF,
and groups 1 to 3 have at most 7.9 ps at SS and 5.1 ps at FF. The steps and
skews come from ``make groups`` in the ``make signoff`` run of release 2.0.
The FF steps are 0.52 to 0.55 of the SS target. Group 0's registers at the
top's ports are clocked on average 658.4 ps after the ``scan_clk`` pin at
SS, 470.3 ps at TT and 361.9 ps at FF (sign-off a4e977d, its clock check).

Shift cycle timing
------------------

The shift constraints count every tester time from group 0's mean clock
arrival, and the interface specification, section Test, states the drive
rule from the rising edge of ``scan_clk``. To get a time after a rising
edge of ``scan_clk`` at the pin, add group 0's arrival at the corner (section
Shift clock groups) to the time in the table, and take it modulo 5.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - after group 0's edge
   * - drive ``scan_in`` of a group 0 chain
     - 2.5 ns
   * - drive ``scan_in`` of a group 1 chain
     - 3.75 ns
   * - drive ``scan_in`` of a group 2 chain
     - 5.0 ns
   * - drive ``scan_in`` of a group 3 chain
     - 6.25 ns
   * - change any other input
     - 3.9 to 4.3 ns
   * - strobe ``scan_out``
     - 4.0 to 5.0 ns

Each ``scan_in`` bit is held for one period, and the first cell of its chain
takes it at its group's next edge. The constraints give the drive times of
groups 2 and 3 past the period (5.0 and 6.25 ns) rather than wrapped,
because the timer counts the group delays as clock latency. A strobe later
than 4.0 ns plus the SS arrival and earlier than 5.0 ns plus the FF arrival,
after a rising edge of ``scan_clk``, lies in the ``scan_out`` window at both
corners. ``scan_out`` is launched by a top
register in group 0, so it changes shortly after group 0's edge.

Sign-off a4e977d timed shift at SS, TT and FF with these times. The worst
setup path of shift at FF is +192.7 ps (scan_in[7] to
g_slice[3].u_slice/scan_in[1]), which bounds the margin of a late
``scan_in`` drive at FF. The worst output hold path in shift is +108.1 ps
(u_dequeue_merge.deq_valid[3]/QN to deq_valid[3]) at SS and +50.9 ps
(u_register_block.u_ahb_slave.ahb_rdata[31]/QN to ahb_rdata[31]) at FF. All
three figures are estimates.

The other inputs are not captured in shift, and you may hold them static
instead of changing them. The resets are among them.

``fab_rst_n`` reaches ``ahb_readyout`` through two gates, which hold the
output high while the fabric reset is asserted. The tester changes it with
the other inputs, after it has read the outputs of the cycle, so the level
that the pin gives ``ahb_readyout`` is first read one shift cycle later, and
the shift constraints give the path two shift cycles. Hold ``fab_rst_n``
still through shift, as the top bench asserts.

Shift hold
----------

A chain changes group only where its slice part meets the top's segment in
group 0, so a chain of groups 1 to 3 crosses from a later group into an
earlier one with whole steps of hold margin, and no chain needs a lockup
latch. The specification derives these margins in section Shift clock
groups. The worst hold slack of shift at the top is +21.5 ps at SS and
+8.0 ps at FF, and flat timing of both levels' netlists gives +21.5 ps at SS
and +8.3 ps at FF (sign-off a4e977d). All four are estimates.

Chains
======

Each slice chain holds 3,886 scan flops, and each top segment 694 or 695.
The lengths below are those of the hand-off chain file, and they equal the
stitch stage's chain reports and the lengths that ``make scan-shift``
checked on the final netlists of sign-off a4e977d. The pins stand on the
north edge, at the x given in um from the origin of the block.

.. list-table::
   :header-rows: 1
   :widths: 7 19 19 9 9 12 10 15

   * - chain
     - ``scan_in``
     - ``scan_out``
     - slice
     - group
     - top segment
     - length
     - ``scan_out``
   * - 0
     - M7, x 32.08
     - M7, x 92.18
     - 0
     - 0
     - 694
     - 4,580
     - as driven
   * - 1
     - M7, x 31.89
     - M7, x 92.94
     - 0
     - 0
     - 695
     - 4,581
     - inverted
   * - 2
     - M7, x 143.63
     - M7, x 159.76
     - 1
     - 1
     - 695
     - 4,581
     - inverted
   * - 3
     - M7, x 143.44
     - M7, x 160.14
     - 1
     - 1
     - 695
     - 4,581
     - inverted
   * - 4
     - M5, x 254.94
     - M7, x 241.36
     - 2
     - 2
     - 694
     - 4,580
     - as driven
   * - 5
     - M5, x 254.75
     - M5, x 241.88
     - 2
     - 2
     - 695
     - 4,581
     - inverted
   * - 6
     - M7, x 366.54
     - M7, x 353.49
     - 3
     - 3
     - 695
     - 4,581
     - inverted
   * - 7
     - M7, x 366.35
     - M7, x 354.06
     - 3
     - 3
     - 695
     - 4,581
     - inverted
   * - 8
     - M5, x 32.03
     - M7, x 93.52
     - 4
     - 0
     - 695
     - 4,581
     - inverted
   * - 9
     - M5, x 31.84
     - M5, x 94.24
     - 4
     - 0
     - 695
     - 4,581
     - inverted
   * - 10
     - M5, x 143.58
     - M5, x 158.94
     - 5
     - 1
     - 695
     - 4,581
     - inverted
   * - 11
     - M5, x 143.39
     - M7, x 159.18
     - 5
     - 1
     - 695
     - 4,581
     - inverted
   * - 12
     - M7, x 254.99
     - M5, x 241.12
     - 6
     - 2
     - 695
     - 4,581
     - inverted
   * - 13
     - M7, x 254.80
     - M7, x 241.17
     - 6
     - 2
     - 695
     - 4,581
     - inverted
   * - 14
     - M5, x 366.49
     - M5, x 352.48
     - 7
     - 3
     - 695
     - 4,581
     - inverted
   * - 15
     - M5, x 366.30
     - M7, x 352.91
     - 7
     - 3
     - 695
     - 4,581
     - inverted

Chain ``k`` uses chain ``k mod 2`` of its slice. The last column says how a
bit leaves the chain. Every cell passes its bit on inverted, and the paths
between cells hold only buffers or pairs of inverters, so a chain of odd
length delivers each bit inverted at ``scan_out``. Every chain ends on a
top register clocked by ``clk``, and none ends on a synchronizer stage.

Inside a slice, chain 0 runs from ``scan_in[0]`` (M3) to ``scan_out[0]``
(M3) and chain 1 from ``scan_in[1]`` (M5) to ``scan_out[1]`` (M5), each of
3,886 flops and each delivering its bits as driven.

Chain file
----------

``make handoff`` writes, for each level, a chain file that lists every
scan cell of every chain in shift order, with its chain's ``scan_in`` and
``scan_out`` pins and its shift group. Read it as follows:

* The first cell of a chain takes its bit from ``scan_in``, and the last
  drives ``scan_out``. After ``L`` shift cycles on a chain of ``L`` cells,
  the first bit that you drove sits in the last cell.
* Cells inside a slice are named by their path under the slice instance
  (``g_slice[s].u_slice``), and the top's cells by their own path.
* Each cell holds the bit it received, and passes its complement to the
  next. The cell at position ``p`` (the first cell is 0) therefore holds
  the driven bit when ``p`` is even and its complement when ``p`` is odd,
  counted over the whole chain, slice cells first. A cell's held bit is
  the register's value as the RTL names it, because synthesis keeps every
  register's polarity.
* The group of a chain is that of its slice. The top's cells of every
  chain are in group 0.

Capture at speed
================

With ``test_mode`` 1 and ``scan_en`` 0, every register takes its functional
input, every clock gate follows its functional enable, and the group muxes
pass ``clk``, so all groups are one balanced tree. The capture constraints
time ``clk`` at 0.851 ns and ``fab_clk`` at 2.5 ns exactly as in function,
so a launch and a capture pulse of ``clk`` may be one period apart.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - capture timing
     - slice
     - top
   * - setup slack, SS (estimate)
     - +31.1 ps
     - +24.7 ps
   * - hold slack, FF (estimate)
     - +11.7 ps
     - +8.0 ps

The slice's figures come from sign-off e9aad92 and the top's from sign-off
a4e977d. Paths between ``clk`` and ``fab_clk`` are bounded only by one
``clk`` period, as in function, and their hold is not checked. The register
files are not scanned, so their outputs in capture depend on what they held
before. ``ahb_readyout`` and ``ahb_resp`` pass a gate of the fabric reset
after their registers, so faults of those gates are observed at the two
outputs in capture, with ``fab_rst_n`` held at the value that the pattern
gives it. The repository holds no capture patterns and no fault coverage
figure.

Memory BIST
===========

Each slice's engine runs March C- at ``clk`` on its ten register files at
once, with the element sequence of the interface specification, section
Memory BIST. It performs one operation a cycle on every macro at the same
address, over words 0 to 127, with words of all zeros and all ones and the
write mask fully open. On a 64x64 shaper the addresses 64 to 127 are
skipped, so it is tested over its 64 words. The data of each read is
compared with the expected word when it returns. The top starts the
engines only after the ports are held not ready and the pipelines and the
merge have drained. Sign-off times the BIST paths at speed in its bist
mode, where the slice holds every wrapper on its BIST port. The slice has
+31.1 ps of setup slack there at SS and +11.7 ps of hold slack at FF
(sign-off e9aad92, estimates).

Register sequence
-----------------

The registers and their fields are those of the interface specification,
section Registers.

====  ===================================  ===========================================
step  access                               what to expect
====  ===================================  ===========================================
1     read STATUS (0x0004) until bit 0     core_ready reads 1
2     hold ``deq_ready`` high on every     commands already decided can leave, so the
      lane                                 drain can end
3     write 1 to BIST_CONTROL (0x000C)     OKAY, after ``grant_ready`` and
                                           ``backlog_ready`` have gone low
4     read STATUS until bit 2 is 1         bist_busy 1 and core_ready 0 while it runs,
                                           then bist_busy 0, bist_done 1, core_ready 1
5     read STATUS bit 3                    bist_pass 1 when no macro failed
6     read BIST_FAIL 0x0010 + 4s for       bits [9:0] of slice ``s``, all 0 on a pass
      s = 0 to 7
7     write every RATE you use             every balance, data flag and rate is 0,
                                           and GRANULARITY keeps its value
====  ===================================  ===========================================

STATUS is answered on the fabric side without wait states, so you may poll
it throughout. Every core register, BIST_FAIL included, gives ERROR while
the core is not ready (the interface specification, section Access rules).
The core sets bist_pass and BIST_FAIL before bist_done, so once you read
bist_done as 1 they are final. A core reset during BIST ends it and clears
its results.

The interface specification, section Memory BIST, bounds the time from the
start of the March test to the end of the sweep by 2,000 ``clk`` cycles. The
drain before it depends on ``deq_ready``. In the final netlist's BIST run of
the slice (sign-off e9aad92), a slice took 1,286 cycles from its start pulse
to its ``bist_done``. In the top's (sign-off a4e977d), the top took
1,479 cycles from the BIST_CONTROL write in mid-traffic to ready ports.

Failure report
--------------

A macro fails when any read differs from the expected word. Its fail bit
is set and stays set until the next BIST starts. BIST_FAIL of slice ``s``
holds bit ``5p + m`` for macro ``m`` of pipeline ``p``, and bist_pass is 1
only when all 80 bits are 0. The result names the failing macro only. The
engine keeps no failing address, data bit or element.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 20 20

   * - bit
     - macro and instance under ``g_slice[s].u_slice``
     - type
     - pipeline 0
     - pipeline 1
   * - 0, 5
     - record bank 0,
       ``g_pipeline[p].u_pipeline.u_record_store.g_bank[0].u_bank.u_macro``
     - 128x64
     - 1.080, 1.104, MY
     - 91.692, 1.104, R0
   * - 1, 6
     - record bank 1, ``...u_record_store.g_bank[1].u_bank.u_macro``
     - 128x64
     - 1.080, 35.376, MY
     - 91.692, 35.376, R0
   * - 2, 7
     - port shaper, ``...u_port_shaper.u_shaper.u_macro``
     - 64x64
     - 1.080, 69.696, MY
     - 91.692, 69.696, R0
   * - 3, 8
     - wheel heads and tails, ``...u_wheel.u_heads.u_macro``
     - 128x64
     - 42.012, 1.104, R0
     - 50.760, 1.104, MY
   * - 4, 9
     - queue links, ``...u_wheel.u_links.u_macro``
     - 128x64
     - 42.012, 35.376, R0
     - 50.760, 35.376, MY

The first bit of each row is pipeline 0 and the second pipeline 1. The
last two columns give each macro's lower-left corner and orientation in the
final slice layout (sign-off e9aad92), in um within the slice drawn in
R0.
The top places slices 4 to 7 mirrored (MX).

Simulations and checks
======================

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - part
     - what runs
     - result
     - run
   * - chains on the final netlists
     - ``make scan-shift`` at each level shifts a random pattern, twice as
       long as the longest chain, through every chain at once, and checks
       every bit at ``scan_out`` against the lengths and inversion of the
       stitch reports
     - slice: passes, 2 chains. Top: passes, 16 chains
     - sign-off e9aad92, sign-off a4e977d
   * - shift in the benches
     - ``+test=shift`` of each bench holds the resets, stops the clocks,
       shifts random ``scan_in`` for 5,600 cycles at the top (4,600 in the
       slice), and then checks the return to function
     - slice and top: pass on RTL, and on the synthesized and final
       netlists from four start states
     - sign-off e9aad92, sign-off a4e977d
   * - shift power and IR drop
     - the top bench's shift run, from 23,163 to 28,165 ns, once every
       chain is full
     - 188.4 mW and 0.694% (VDD) at the top, 22.2 mW and 0.051% (VSS) in a
       slice, estimates
     - sign-off a4e977d, sign-off e9aad92
   * - scan enable
     - ``make scan-enable`` proves that every scan enable and every clock
       gate's test enable is driven from ``scan_en`` through buffers or
       inverter pairs
     - 11,364 pins at the top, 238 of them clock gates, and 8,020 pins in
       the slice, 248 of them clock gates. The spare flops (68 and 48) are
       outside the count.
     - sign-off a4e977d, sign-off e9aad92
   * - shift groups
     - ``make groups`` at SS and FF on the final top
     - passes at SS and FF (section Shift clock groups)
     - sign-off a4e977d
   * - shift and capture timing
     - sign-off's shift and capture modes at SS, TT and FF, and ``make
       flat`` on both levels' netlists
     - slice: passes. Top: passes in sign-off and in ``make flat``
       (sections Shift and Capture at speed)
     - sign-off e9aad92, sign-off a4e977d
   * - BIST on the final netlists
     - ``make netlist-bist`` runs the bench's ``+test=bist`` on the final
       netlist of each level, the top with the slices' final netlists in
     - slice: passes. Top: passes, BIST done after 1,479 cycles with the
       ports ready
     - sign-off e9aad92, sign-off a4e977d
   * - BIST in the benches
     - ``+test=bist`` of each bench requests BIST in mid-traffic, and then
       runs traffic before and after the rates are written again
     - slice and top: pass on RTL, and on the synthesized and final
       netlists from four start states
     - sign-off e9aad92, sign-off a4e977d

The netlist simulations run without cell delays, so they show the chains'
order, length and inversion and the BIST function. The shift stagger and
hold are shown by timing, not by simulation. At the top, sign-off's
gate-level runs simulate the slices as RTL, and ``make netlist-bist`` and
``make scan-shift`` take the slices' final netlists.

Not covered
-----------

* No capture pattern was generated or simulated, and no fault coverage is
  known.
* No simulation runs BIST on a faulty register file, so the failure report
  has only been seen with every bit 0.
* The BIST writes with the whole mask open and solid words only, so it
  tests neither the write mask nor patterns within a word.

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
       slice release 2.0 keeps, with its shift cases, benches and the
       project's checks, and the final layout and netlists that it built and
       read.
   * - sign-off a4e977d
     - ``a4e977d``
     - Release 2.0. The make signoff run of the release 2.0 top with its
       shift case, benches and the project's checks, and the final layout
       and netlists that it built and read.

=============
Design review
=============

The plan was reviewed before design work by three independent reviews that
had only the requirements and the plan. They worked concrete cases through
it, in ordinary operation, at limits and mode changes, and against the
budgets. The settled pipeline, wheel and reset design had a second review of
the same kind. Rows 1 to 12 come from the first review and rows 13 to 18
from the second. The plan of the spare cells, the REVISION register, the
spine's column stages and the pessimistic hand-off views was read in the
same way before that work began, and gave rows 19 to 22. The plan of the
AHB port's behaviour in a fabric reset was read by one review, given the
requirements, the plan and the released project, and gave rows 23 to 27.
That behaviour was first planned as a change in metal alone. Release 2.0
builds it into the RTL and lays the top out anew, so rows 25 and 27, which
concern the change in metal alone, no longer apply. Every finding was
accepted, and the specification holds each fix that applies to release 2.0.
S is the synchronized fabric reset.

Top bench runs are named ``voqs_top_tb +test=NAME`` and slice bench runs
``voqs_slice_tb +test=NAME``. Layout checks are make targets, and sign-off
items are named by their check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Every ready class of a port waited in the port's wheel slot, so one
       command cost a pop for each class. Eight backlogged classes on 64
       ports shaped to 1/256 of a cycle needed two pops a cycle against one,
       and the class that won kept winning.
     - serious
     - At most one class of a port is on the wheel. The others wait in the
       port's class mask and are chosen round-robin when the port is served.
     - ``voqs_top_tb +test=classes``, which checks each port's rate
       and each class's share
   * - 2
     - Read-modify-writes of one record or one port overlapped, because the
       macro answers a cycle after its address. Back-to-back grants to one
       queue lost the first credit, and two commands of one port read the
       same old next-eligible time, so the port ran at up to three times its
       rate.
     - serious
     - Every event in flight is compared by queue and by port, and a second
       event for either waits until the first has written. The design waits
       and does not forward.
     - ``voqs_top_tb +test=hazards``: back-to-back grants to one
       queue, a grant and a pop of one queue, back-to-back commands on one
       fast port
   * - 3
     - An insert into the slot being popped forwarded only the new tail. With
       the slot holding one queue, the loop read that queue's link before the
       insert wrote it, followed a stale link, popped an unrelated queue and
       lost the inserted one.
     - serious
     - The review's fix forwarded the new link with the tail. The design
       changed it. The walk takes the slot's head and tail into registers and
       clears its bitmap bit, which detaches the list. A later insert starts
       a new list that is served after the walk, and never touches the walked
       one.
     - ``voqs_top_tb +test=wheel``, which inserts into the due slot
       in each cycle of a pop sequence
   * - 4
     - A grant burst could not drain at one command a pipeline a cycle. Each
       command took a grant and a pop access to the records plus a quarter of
       a backlog update (2.25 against 2). A class-0 burst used one bank, and a
       reinsert and a grant insert wanted two wheel writes in one cycle.
     - serious
     - A grant that makes an idle queue ready on an idle, eligible port
       issues its command directly, without the wheel. The bank is
       ``port[0] XOR tc[0]``.
     - ``voqs_slice_tb +test=burst`` with backlog updates running, once with
       class 0 on consecutive ports (``burst_drain_pct``)
   * - 5
     - The column merge had two lanes for four pipelines. Traffic to slices 1
       and 5 alone got two commands a cycle, and with slices 0, 1 and 5 busy,
       slice 0 got twice the share of the others.
     - moderate
     - One lane a pipeline into a single round-robin merge at the east end,
       by slice and then by pipeline. About 560 signals then pass the
       keep-out, 44% of the tracks beside it.
     - ``voqs_top_tb +test=merge``, with traffic to one column and to
       three slices
   * - 6
     - With the lanes registered at each column, a grant for column 3 took
       six cycles to reach its slice, and the idle-grant latency reached 18
       to 20 cycles.
     - serious
     - The lanes are driven from the spine registers to every column in one
       cycle (about 370 um, timed). The latency is the same for every column,
       budgeted at 13 cycles.
     - ``voqs_top_tb +test=latency`` (``grant_latency_cycles`` over all
       slices), ``signoff slack`` on the lane paths, and ``make flat``,
       whose split at the slice pins holds the latest slice input to the
       slice's 60%
   * - 7
     - A next-eligible time beyond the 256-slot horizon was inserted modulo
       256, popped early and put back into the slot being popped, so eight
       classes of a slow port held one slot for about 8,000 cycles. An idle
       port's old time also read as a future time once the time base wrapped.
     - serious
     - A time beyond the horizon goes to the last slot of the window, and
       the full 32-bit time decides at the pop. A scrub raises stale
       next-eligible times to the time base.
     - ``voqs_top_tb +test=horizon``, with a slow port and large
       budgets at several granularities. The time base takes 3.7 s to wrap,
       beyond any simulation, so the scrub's bound rests on the argument in
       the specification, section Port shaper.
   * - 8
     - The shift phases came from a counter on an 800 MHz test clock. They
       glitched when the group muxes switched, started in an unknown phase
       and put the counter's flops on the chains, and the requirements give a
       200 MHz shift clock from a pin.
     - serious
     - ``scan_clk`` runs at 200 MHz and reaches each group through a delay
       chain set at SS (0, 1.25, 2.5 and 3.75 ns). ``scan_en`` changes only
       with the clocks low (made stricter in row 18). Chains cross only from
       a later group into an earlier one. The FF stagger, about half the SS
       one, is reported.
     - ``voqs_top_tb +test=shift``, ``make groups`` at SS and FF, ``make
       check`` for the chains, ``make scan-shift`` on the final netlists,
       ``make flat`` and ``signoff slack`` for shift hold at both corners,
       all on the final top
   * - 9
     - Resets did not stop the ports, and the crossing could not be reset.
       A core reset alone with an AHB write pending held ``ahb_readyout`` low
       for the whole reset. A fabric reset reached core-side flops
       unsynchronized, and a request toggle that fell to 0 in reset read as a
       new request.
     - serious
     - Each reset is synchronized into both domains, and the crossing is
       reset by either. Ready outputs are low in reset and through the sweep.
       Core register accesses get ERROR while the core is in reset or
       sweeping.
     - ``voqs_top_tb +test=resets``: each reset alone in traffic, AHB during
       a core reset, an access in the first cycle after each reset, both
       resets from a random start, a reset in each cycle of a crossing
       transfer. ``signoff crossings``
   * - 10
     - BIST could start with traffic running, lose grants, issue commands
       from March data and leave every rate at 0 (unshaped) until the next
       reset. Shaper contents at power-up had the same effect.
     - serious
     - BIST starts only after the ports are held not ready and the pipelines
       and merge have drained. A rate-valid flop a port is cleared by reset
       and BIST and set by a rate write, and a port without it is never
       eligible. The sweep follows BIST.
     - ``voqs_top_tb +test=bist``: BIST in mid-traffic, then traffic before
       and after the rates are written again
   * - 11
     - With one 50 um bump array in a checkerboard, each VDD bump feeds about
       5,000 um\ :sup:`2`, and the top's first share of 1.8% could not be met
       with a plain grid.
     - serious
     - A wide M8 and M9 mesh with a source point over each bump pad, and the
       split 2.0% top and 0.4% slice. The bumps stay on the 50 um pitch that
       the requirements give.
     - ``signoff ir`` at both levels, in the functional and the shift case.
       The top missed its share in the functional case until the register
       files' clocks were gated (record Clock gating, the slice's grid vias
       and the second whole sign-off).
   * - 12
     - The macros' 50 ps hold (55 ps derated, plus 8 ps of uncertainty) would
       take about five buffers on each of 1,436 macro inputs a slice, 4,000
       to 7,000 cells that neither the budget nor the outline had.
     - moderate
     - The macros are clocked about 60 ps ahead of the slice's flops, the
       budget has a repair line, and the slice outline is 91 x 137 um (top
       410 x 350 um). As built they are 101.52 x 152.28 um and 452.08 x
       380.56 um.
     - ``signoff slack`` for hold at SS and FF, ``make check`` for placed
       utilization and ``signoff placement`` for the final one (record
       Slice outline at 63% routed)
   * - 13
     - A port that had been idle kept its old next-eligible time and added
       each cost to it, so it sent back-to-back commands above its rate until
       that time caught up with the time base. Costs rounded down let small
       budgets cost nothing.
     - serious
     - ``NE = max(now, NE) + cost``, with the cost rounded up. The scrub stays
       to keep stored times clear of the wrap.
     - ``voqs_top_tb +test=shaper``
   * - 14
     - The insert window was measured from the current slot. While the
       wheel lagged, a queue whose slot the search had passed waited a full
       turn, and a far-future queue clamped to the horizon landed in a slot
       still being served, so it was popped early and put back again and
       again.
     - serious
     - The window is measured from the served slot, for the insert and the
       search. A time at or before it goes into the served slot, and one
       beyond the horizon 255 slots after it.
     - ``voqs_top_tb +test=wheel``, ``voqs_top_tb
       +test=horizon``
   * - 15
     - A backlog update had no defined meaning, and the 32-bit record had no
       room for the queue's byte count next to its credit.
     - serious
     - An update sets a has-data flag in the record, and each command clears
       it. The enqueue manager sends a new update after it has applied a
       command and the queue still holds data.
     - ``voqs_top_tb +test=workload``, whose reference model checks every
       command's flag and budget, and ``voqs_top_tb +test=hazards``
   * - 16
     - A reset asserted asynchronously reached the flops of a configuration
       write in flight at different times, so the core could take a partly
       reset port number or rate and write a wrong port.
     - serious
     - Assertion is synchronized as well as release, every synchronous reset
       comes from the synchronizer's last flop, and the minimum reset is
       10 ns.
     - ``voqs_top_tb +test=resets`` with a reset in each cycle of a rate
       write's crossing, ``signoff crossings``
   * - 17
     - Lane steering gave a pipeline one grant a cycle. Four random grants
       reach about 3.6 distinct pipelines out of 16 on average, so random
       traffic was held near 3.63 grants a cycle, below the 3.8 commands a
       cycle target.
     - serious
     - Each pipeline takes two grants and two backlog updates a cycle into
       its FIFOs.
     - ``voqs_top_tb +test=workload`` (``dequeues_per_kcycle``)
   * - 18
     - ``scan_en`` could change as soon as ``scan_clk`` and ``clk`` were low.
       A group clock delayed by up to 3.75 ns was then still high, and the
       mux switch cut its last shift pulse short.
     - serious
     - ``scan_clk`` and ``clk`` must both have been low for at least 10 ns
       before ``scan_en`` changes. The scan description and the shift
       simulation keep to this rule.
     - ``voqs_top_tb +test=shift``, ``make groups``
   * - 19
     - Spare flops broke every script that walks the flops by cell type. A
       plain spare flop failed the target checks' rule that every register
       is a scan flop, a scan spare was stitched into a chain and stopped
       shifting with its clock tied, a tied scan enable failed the
       scan-enable proof, and tied clock pins gave the clock tree stages'
       mean arrival and group figures a value that is not a time.
     - serious
     - Every spare carries the prefix ``spare_``, and chain stitching, both
       clock tree stages, both target checks, the scan-enable proof, scan
       shift and flat timing skip it.
     - ``make check``, ``make scan-shift``, ``make scan-enable`` and
       ``make groups`` on the final layouts
   * - 20
     - A DRC run with another seed, left to its default folder, empties
       ``build/signoff/LEVEL``, so the hand-off check and the top's
       ``levels`` check read a missing or partial report.
     - minor
     - Each seed run has its own ``--out`` folder (``make drc-seeds`` writes
       ``build/drc_seed/LEVEL_SEED``) and runs after the release runs and
       the hand-off check.
     - ``make drc-seeds`` after the release runs and ``make handoff-check``
       on the same build: seeds 1 to 10 at the slice on the build of
       e9aad92. No seed has been run at the release 2.0 top, whose DRC
       rests on the default draw of the ``make signoff`` run of a4e977d
       (record Release 2.0), with no violation in 359 of 1,794 windows.
   * - 21
     - The timer keeps one reference pin for each port and clock edge, and
       a second ``-reference_pin`` with ``-add_delay`` replaces the first. A
       pair of references for setup and hold left one of them optimistic,
       and for outputs the late and early sides are the mirror of the
       inputs'.
     - serious
     - The hand-off SDC has one file for each mode and corner, and each
       counts a clock's port delays from the register that sign-off counted
       them from at that corner.
     - ``make handoff-check`` at both levels, which fails on optimism over
       1 ps and was seen to fail on a view counted from the other corner's
       registers (``make handoff-reference-fault``)
   * - 22
     - The kit has no two-input mux cell, so a spare-cell check that
       required one would fail on every run.
     - minor
     - The spare mix is named by the kit's own cells. A mux is made from an
       AO22 with a spare inverter on its select.
     - the spare-cell check on both levels
   * - 23
     - The reset pins' ``set_max_delay 851 -from`` and their false hold path
       apply to every path from the pins in every mode. The new path from
       ``fab_rst_n`` to ``ahb_readyout`` would get 851 ps less the 1.0 ns
       output delay, -149 ps before any gate, and no hold check. In shift
       the tester's 4.3 ns input and 1.0 ns output delays leave -0.3 ns of
       the 5.0 ns period.
     - serious
     - The reset pins' bound and false hold path go ``-to`` the
       synchronizers' first stages. The pin's path to ``ahb_readyout`` has
       its own bound (1,500 ps with the port's 1.0 ns output delay) and a
       hold check, and in shift a multicycle of two shift cycles.
     - ``signoff slack`` of the top in every mode, with the path's slack in
       the integration notes, section Port timing
   * - 24
     - The top's shared sign-off include sets ``design``, ``[files]``, the
       modes' SDCs and the reset crossing, and included files cannot
       override each other, so a configuration of the metal change that
       includes it and names the change's DEF ends in SIGNOFF ERROR. The
       reset crossing lets the raw reset reach only synchronizer chains, so
       the pin's path to an output port fails ``crossings``.
     - serious
     - Those settings move into each configuration of the top, and the
       top's configurations limit the reset crossing to the synchronizers.
       The crossing search finds no crossing on the pin's path to
       ``ahb_readyout``, which ends at a port where no register captures
       it, and fails an entry for it as matching nothing, so the path is
       bounded by the constraints alone. In shift the pin's input delay has
       a port entry of its own.
     - ``signoff crossings`` of the top with the limited reset entry, and
       ``signoff sdc`` with the pin's shift entry
   * - 25
     - An incremental route moves neighbouring wires and clock trunks
       whatever their wire type, and pins without access points force
       untouched nets to be rerouted. A moved trunk changes skew on release
       1.1's top, with +9.3 ps of hold at FF, which a metal-only change
       cannot repair with buffers, and ``[frozen]`` ``clock_tree`` compares only cells,
       places and sinks, so it would not see the move.
     - serious
     - Every net that the change does not name is held as special wiring
       from the base's DEF, and the changed nets are routed alone and
       spliced in. ``[frozen]`` ``layers`` keeps every layer that the
       changed nets do not use, and the goals require no cell added,
       removed, moved or resized and ``nets_rerouted`` equal to the changed
       nets.
     - no longer applies, because release 2.0 lays the top out anew. The
       metal change's checks ran at bbc04f7 (record Release 1.2: the AHB
       ready in the fabric reset, in metal alone).
   * - 26
     - With ``ahb_readyout`` = register OR (pin low AND S asserted), an
       illegal address phase sampled at the edge at which S is asserted sets
       the registers to the first cycle of an ERROR one edge before they
       are reset. The master then sees ``ahb_readyout`` high with
       ``ahb_resp`` high, half of an ERROR. A core read waiting at that
       edge ends OKAY with old read data.
     - serious
     - ``ahb_resp`` is gated by S as well. The invariant covers the data
       phases that end while ``fab_rst_n`` is high, and the integration
       notes require ``fab_rst_n`` to be the bus's HRESETn, so the masters
       are in reset then.
     - ``voqs_top_tb +test=fabric_reset``, which ``+test=resets`` also
       runs, with an illegal access and a core access in the cycle in which
       S is asserted, on the RTL (``signoff bench``) and on the final
       netlist (``signoff gatesim``)
   * - 27
     - Sign-off's DRC draws about a fifth of the windows at each run, so the
       few windows with changed shapes would likely not be drawn, and a
       PASS would leave the only changed layers unchecked.
     - serious
     - The windows that hold changed shapes are listed from the GDS
       comparison, and seeds that draw them run on the changed GDS until each
       has been drawn.
     - no longer applies, because release 2.0 lays the top out anew. The
       changed windows' draws ran at bbc04f7 (record Release 1.2: the AHB
       ready in the fabric reset, in metal alone).

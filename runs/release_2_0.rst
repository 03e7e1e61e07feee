Release 2.0: a new top layout with STATUS, the AHB reset and the test pins mended
==================================================================================

Release 2.0 lays the top out again from its sources. The slice is unchanged
(its netlist and database are byte for byte those of release 1.1). The
release mends three faults of the delivered top, takes the top's
functional power over the full-rate part of its workload, and makes
release 2.0 what ``make`` builds, signs off and hands off. This record
covers the faults and their tests, the two layouts that led to the
released one, and the ``make signoff`` run of commit ``a4e977d`` on a clean
checkout with an empty build folder.

The faults
----------

STATUS after a fabric reset
  The status synchronizer in the register block was reset by the
  synchronized fabric reset, so it read 0 until the second ``fab_clk`` edge
  after the release, the edge at which the slave takes its first address
  phase. A STATUS read in that phase returned 0x00000000 after a passed
  BIST, where the core still had 0x0000000D. The synchronizer now has no
  reset: it samples core levels only, and the core reset clears those at
  their source. The crossing's acknowledge synchronizer is the only other
  fabric-side register that follows the core, and the fabric reset clears
  it together with the core side's toggle. The top bench's new run
  ``status_after_fabric_reset`` (in ``+test=resets``) puts a STATUS read in
  the first address phase after each of twelve fabric resets:

  .. code-block:: text

     release 1.2 RTL:
     ERROR scoreboard: status_after_fabric_reset trial 0: first STATUS read after the fabric reset (edge 4 after the rise) OKAY 0x00000000, expected OKAY 0x0000000d
     [33607] status_after_fabric_reset: 12 fabric resets, 12 errors
     release 2.0 RTL:
     [32696] status_after_fabric_reset trial 0: ... ready after edge 3, first STATUS 0x0000000d
     [33607] status_after_fabric_reset: 12 fabric resets, 0 errors

``ahb_readyout`` in fabric reset
  Release 1.1's top held ``ahb_readyout`` low through a fabric reset, and
  it was still the default of ``make``. Release 1.2 mended it in metal. The
  RTL now carries 1.2's gating, the layout is new, and the ``RELEASE``
  switch is gone: ``make gds``, ``make signoff`` and ``make handoff`` give
  release 2.0. The bench's ``fabric_reset`` run, which failed on release
  1.1's RTL with 667 errors (record Release 1.2), passes.

The top's free test pins
  The top's layout constraints left ``scan_en`` and ``test_mode`` without a
  delay, and two rows of ``signoff/pending`` turned the flow gate's whole
  constrained item into pending. Both pins now arrive at the core clock's
  mean arrival, as in the slice, and the rows are gone. ``make gate-fault
  LEVEL=voqs_top`` removes ``ahb_rdata[0]``'s output delay and requires the
  item to fail on that endpoint alone:

  .. code-block:: text

     gate: FAIL    constrained 1 unconstrained endpoints (ahb_rdata[0]); 4 bounded by a max delay alone (u_core_reset_fab_sync.meta$_DFF_P_/D, ...)
     gate-fault: PASS, the constrained item fails on ahb_rdata[0] alone

  The timer lists the four reset synchronizers' first stages as
  unconstrained, because only the unclocked reset pins reach them, although
  their max delay times them. The gate counts such an endpoint as
  constrained when its worst path ends on a max delay, and names it.

Two layouts
-----------

The first layout gave both test pins their delay and nothing else. At
global route it read -147.4 ps of setup, all on test pins: ``test_mode``
reached the group clock muxes' inferred clock gating checks, whose clock
arrives about 130 ps after the pin while the pin's delay counts from the
mean arrival (765 ps), and ``scan_en`` reached the ``fab_clk`` clock gates
under the crossing limit of 851 ps counted from that same mean arrival
(-123.4 ps). Hold repair had also strung buffers on ``test_mode``. The run
was stopped in detailed routing.

The second layout, released, keeps the delays and adds two lines in the
layout mode alone: the test pins' paths into ``fab_clk`` registers get a
fabric period, and the muxes get no inferred gating check, because their
select (``test_mode`` AND ``scan_en``) changes only while every clock is
stopped. The top bench now asserts that. The router's own figures by
stage:

========  ===========  ==========  ====================================
stage     setup (SS)   hold (FF)   note
========  ===========  ==========  ====================================
place     +76.9 ps     +9.2 ps     estimates, ideal clocks
cts       +6.0 ps      +5.3 ps
groute    -47.8 ps     +3.0 ps     ``deq_ready[3]`` into the merge, 1
                                   gcell edge over
route     -60.6 ps     +4.5 ps
eco       +26.2 ps     +8.2 ps     final, 0 router DRC markers
========  ===========  ==========  ====================================

A clean checkout of ``a4e977d`` with an empty build folder built the same
top database and DEF byte for byte (md5 ``943bae5f8212``, ``0484908e925f``).

The power window
----------------

The top bench's ``+test=workload`` writes all 1,024 RATE registers one
access at a time (about 28 us) before 400 + 3,000 cycles of full-rate
traffic, and the top's functional power case averaged over the whole run.
The bench now prints the 3,000-cycle window:

.. code-block:: text

   FIGURE workload_start_ns 31544.9
   FIGURE workload_end_ns 34100.9

The window is 2,556.0 ns, 3,000 periods of the bench's 0.852 ns clock (half
of 0.851 ns rounds to 0.426 ns at 1 ps). The top's functional ``[power]``
names both figures, as the slice's does.

The make signoff run
--------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of ``a4e977d``
with an empty build folder built both levels (slice 331 s, top 953 s) and
signed them off, with the project's checks and both shift cases beside
them. The slice's database equalled the earlier build's byte for byte, and
its figures in ``runs/signoff.csv`` did not change. The summary:

.. code-block:: text

   signoff-all: PASS slice-signoff in 1647 s: SIGNOFF PASS voqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff-all: PASS top-gate in 21 s
   signoff-all: PASS top-gate-fault in 19 s
   signoff-all: PASS top-groups in 23 s
   signoff-all: PASS top-checks in 650 s
   signoff-all: PASS top-equiv in 23 s
   signoff-all: PASS top-shift in 2109 s: SIGNOFF PARTIAL voqs_top_shift (not signed off): 2 passed
   signoff-all: PASS top-signoff in 6429 s: SIGNOFF PASS voqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-all: PASS both levels signed off, and every project check passed

The top's sign-off, in part:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 1418 s
   PASS  power        4 of 4 items passed, 2277 s
           note: activity is counted from 31544.9 to 34100.9 ns of the run's 34743.3
           note: each voqs_slice counts with the 49.93 mW of its own run
   PASS  ir           2 of 2 items passed, 2975 s
   PASS  mutants      2 of 2 items passed, 5688 s
           note: survivor 5 (all): rtl/voqs_pipeline_arbiter.sv:82: 'busy[i] && busy_queue[i] == queue' stuck at 0, ...
           note: survivor 28 (all): rtl/voqs_delay_chain.sv:25: u_test_controller.u_delay_3.tap[17] stuck at 0 ...
   PASS  drc          3 of 3 items passed, 6412 s
           note: the deck ran on 359 of the die's 1794 windows; --seed draws others
   figures: ... synth_cells=43478 ... power_mw=421.22 period_ns=0.851 setup_slack_ns=0.024739 hold_slack_ns=0.007985 ...
   SIGNOFF PASS voqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's workload time for the functional power is 2,556.0 ns, the
window's length. The top draws 421.2 mW on it, against 406.0 mW over the
whole run in release 1.2: with each slice at its own 49.93 mW, the top's
own cells now draw 21.8 mW at full rate, where the diluted run gave 6.6 mW.
The static drop rises to 1.567% (10.97 mV), inside the top's 2.0% share.

==========================================  ==============  ==============
figure                                      release 1.2     release 2.0
==========================================  ==============  ==============
setup, SS (sign-off)                        +21.7 ps        +24.7 ps
hold, FF (sign-off)                         +9.3 ps         +8.0 ps
flat setup SS / hold FF                     +21.5 / +9.5    +22.9 / +8.3
latest slice input, SS (flat)               448.9 ps        481.4 ps
functional power                            406.0 mW        421.2 mW
functional power's workload                 whole run       2,556.0 ns
top IR drop, functional                     1.557%          1.567%
top IR drop, shift                          0.694%          0.694%
shift steps at SS (ps)                      1,249 to 1,269  1,244 to 1,255
synthesized top cells                       43,372          43,478
SLVT share at the top                       10.7%           9.4%
top mutants, all and control                28/30, 20/20    28/30, 20/20
flow gate at the top                        6 pass,         7 pass
                                            1 pending
==========================================  ==============  ==============

The two mutant survivors are the mutations that ``make mutant-proof`` and
the bound rules answer (top 4 and 25 in the record Mutant survivors and
their answers); ``make bench-rules`` passed in the same run.

The early sign-off of the top's placement, which CI runs, was not part of
that run. On ``a4e977d`` it failed its sdc check, because the reset pins'
bounds now end at the synchronizers' first stages, so ``rst_n``'s shift
input delay is judged as written and no ``[[timing.port]]`` gave it:

.. code-block:: text

   FAIL  sdc          39 of 40 items passed, 1255 s
           fail input_delay/shift: rst_n: no [[timing.port]] gives input_ns (the SDC has [3.9, 4.3] ns as written at SS)

Commit ``42a6696`` gives ``rst_n`` the shift entry that ``fab_rst_n``
already had, in both top configurations, and the early run then passed
(sdc 40 of 40). Nothing else in the configuration changed.

Hand-off
--------

``make handoff`` wrote both levels' views on the same build, and ``make
handoff-check LEVEL=voqs_top`` loaded the top's as an integrator does. The
functional, capture and BIST modes and the block's own view pass, every
path at most 0.0 ps above sign-off and up to 86.4 ps below. Shift fails:

.. code-block:: text

   handoff-check: shift FAIL FF hold outputs: worst -2.2 ps, u_register_block.u_ahb_slave.ahb_rdata[31]$_DFFE_PP_/QN to ahb_rdata[31]; sign-off 50.9 ps (...), -53.1 ps, negative
   handoff-check: voqs_top FAIL

The views fold the register clock spread into the port delays, and at FF in
shift that widening (53 ps) is more than the output's hold margin. No
change was made for it. It stands in ``signoff/pending`` as
``voqs_top-handoff-shift``. The record Hand-off views of release 2.0
follows it to the views as they are now.

Not run
-------

- Further DRC seeds on the new top: only sign-off's default draw (359 of
  1,794 windows) has judged it.
- The second mutant draw (``--seed 2``) on release 2.0's RTL.
- The slice's release run (``--release``) on this build; the slice is
  byte for byte the one whose release runs passed at ``e9aad92`` and
  ``bbc04f7``.

The release run
---------------

After the record, ``signoff run signoff/voqs_top.toml --release -j 12`` on
the same build (configuration of ``a4e977d``) signed the top off again and
compared it with the recorded figures:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4716 s
   PASS  drc          3 of 3 items passed, 5654 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS voqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

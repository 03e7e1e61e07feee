Mutant survivors and their answers
==================================

Commits ``3f5c732`` and ``91afc71``. The whole sign-off at ``93b974d`` (the
record Clock gating, the slice's grid vias and the second whole sign-off) left
four survivors in each level's draw over all modules and three in the slice's
control draw. Each was read against the RTL and tried by hand in a scratch
copy of it. Three are now caught by new checks, and the rest change nothing
that the specification defines at the level's ports.

New checks
----------

The slice's new run ``+test=stall`` stops the merge for longer than a turn
of the wheel while a walk is held in slot 2, the search waits on slot 8 and
two more queues wait in slot 20. Every queue that falls due in the stall
must be served within 256 cycles of the release, since a queue due in a
slot that has passed does not wait a turn. The queues that fill the output
path carry grant credits near the top of the 19-bit field, which sit in
the full grant FIFOs and must reach the balance whole.

The top's merge run now gives 640 queues credit, sends their backlog
updates while every dequeue pin is not ready, and checks that each queue
gets exactly one command once the pins are ready. The updates pile up in
every pipeline's wake FIFO to its last entries.

.. code-block:: text

   mutant 3 (slice), rtl/voqs_ingress_fifo.sv:63, test=stall
   ERROR slice scoreboard: queue 5449: budget 514075 at time 8839 does not match balance 0 with 1 grants pending (credit 522267)
   mutant 28 (slice), rtl/voqs_slot_search.sv:74, test=stall
   ERROR slice scoreboard: stall: queue 5761 due in slot 20 not served within 256 cycles of the release
   mutant 5 (top), rtl/voqs_clock_gate.sv:11, test=merge
   ERROR scoreboard: queue 2657: 0 commands for one grant and one update sent behind full buffers

The eight survivors
-------------------

Commits ``182fd8c`` to ``a8c7bd6``. The sign-off at ``6c41767`` left eight
survivors: slice 5, 12, 98, 100 and 108, and top 3, 4 and 25. The mutants tool reads the RTL without its
assertions and flattens it, and the sign-off bench may not reach inside the
design, so only a check at the ports can catch a mutant there. A rule bound
inside the design runs in the levels' own file lists (``tb/*_tb.f``) with
the simulator and with Verilator, and was tried on each mutant by hand in a
scratch copy of the RTL with that one change.

Top 3 is now caught at the ports. The specification gives the exact time
for which ``grant_ready`` and ``backlog_ready`` are low in a BIST of the idle
block (Memory BIST section of the interface specification), measured on the
RTL at 1,427 cycles in both simulators. The BIST run ends with such a BIST
and checks that figure. Top 25 and slice 5, 12, 98 and 108 are answered by
bound rules, slice 100 by the record store's own ``one_read`` assertion in
the RTL, and top 4 by a proof.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 40

   * - mutant
     - change
     - answer
     - how
   * - slice 5
     - pipeline 1's class mask row 13 gate enable takes ``rst_n`` for
       ``!rst_n``
     - bound rule
     - every row clock of the class mask runs in a reset cycle. The top's
       resets run resets the core after the sweep has ended, and on the
       mutant the row then waits for the sweep to clear it.
   * - slice 12
     - links macro write data bit 44 set outside BIST
     - bound rule
     - a link word read outside BIST has no spare bit set
   * - slice 98
     - full-turn flag beside the search stuck at 0
     - bound rule
     - a search that finds nothing a full turn behind moves the served slot
       to the current slot
   * - slice 100
     - bank 0 of pipeline 1 takes every record-lane read
     - RTL assertion
     - the record store's own ``one_read`` assertion (two reads of one bank
       in a cycle)
   * - slice 108
     - pipeline 1's pops enabled while the sweep runs
     - bound rule
     - the wheel's pop enable is low while the sweep runs
   * - top 3
     - slice 4's March test with two operations in every element
     - test ``bist``
     - the ports are low for exactly 1,427 cycles in a BIST of the idle block
   * - top 4
     - grant check's queue compare of port stage 2 held at 0
     - proof
     - the equivalence checker proves the arbiter with this change equal to
       the RTL register by register (``make mutant-proof``), because the
       port compare of the same stage holds whenever the queue compare does
   * - top 25
     - group 3's delay chain output stuck at 0
     - bound check
     - every slice's clock pin rises exactly once in each ``scan_clk`` period
       of a shift, slices ``g`` and ``g+4`` together, group ``g`` not before
       group ``g-1``

The scratch copies apply a slice mutant to its module, so slice 5, 12, 98
and 100 change both pipelines and not only the one that the draw named.
Top 25 holds group 3's input of its clock mux low, which is the same net as
the delay chain's output.
Each line below is the first error of the run that failed.

.. code-block:: text

   slice 5, rtl/voqs_class_mask.sv:65, top bench, test=resets
   %Error: voqs_slice_rules.sv:94: Assertion failed in voqs_top_tb.dut.g_slice[0].u_slice.g_pipeline[0].u_pipeline.u_class_mask.u_rules: voqs_class_mask: row clocks 0000000000002000 did not run in a reset cycle
   slice 12, rtl/voqs_sram_128x64.sv:36, slice bench, test=hazards
   %Error: voqs_slice_rules.sv:49: Assertion failed in voqs_slice_tb.dut.g_pipeline[0].u_pipeline.u_wheel.u_rules: voqs_wheel: link word 0x000010bd00000000 has spare bits set
   slice 98, rtl/voqs_wheel.sv:260, slice bench, test=horizon
   %Error: voqs_slice_rules.sv:56: Assertion failed in voqs_slice_tb.dut.g_pipeline[0].u_pipeline.u_wheel.u_rules: voqs_wheel: served slot 255 after an empty search a full turn behind, not the current slot 145
   slice 100, rtl/voqs_record_store.sv:65, slice bench, test=burst
   %Error: voqs_record_store.sv:120: Assertion failed in voqs_slice_tb.dut.g_pipeline[1].u_pipeline.u_record_store.g_bank[0].one_read: voqs_record_store: two reads of bank 0 in one cycle
   slice 108, rtl/voqs_pipeline.sv:641, slice bench, test=burst
   %Error: voqs_slice_rules.sv:44: Assertion failed in voqs_slice_tb.dut.g_pipeline[1].u_pipeline.u_wheel.u_rules: voqs_wheel: pops enabled while the sweep runs
   top 3, sign-off mutants run, test=bist
   ERROR scoreboard: BIST: ports low for 1683 cycles on the idle block, not 1427
   top 25, rtl/voqs_delay_chain.sv:25 (scratch: group 3's mux input held low), top bench, test=shift
   %Error: voqs_slice_clock_check.sv:82: Assertion failed in voqs_top_tb.dut.u_shift_clock_check.check_period.unnamedblk1: shift clock check: period 1: slice 3 (group 3) clock rose 0 times, last at 143.562 ns
   top 25, the same in the simulator
   ERROR: tb/voqs_slice_clock_check.sv:82: shift clock check: period 1: slice 7 (group 3) clock rose 0 times, last at 143.562 ns
   FATAL: tb/voqs_slice_clock_check.sv:89: shift clock check: slice clocks wrong in period 1
   top 4, make mutant-proof
   mutant-proof: top mutant 4 equals the arbiter, and the lane stage 2 copy was told apart

The rules and the shift clock check hold in all eleven slice runs and all
twelve top runs in Verilator (the scratch copies with every change off), and
on the design itself in all eleven slice runs and all twelve top runs in
the simulator. The netlist BIST check leaves them out, because they
name RTL signals. Slice 5 passes every slice run, because each slice run
resets only at power-up and after a shift, and the sweep is running then.

No bound rule, RTL assertion or proof counts in sign-off's figures, so
these seven stay survivors there. ``make bench-rules`` runs every bench run of a
level with the bound rules in, and continuous integration and ``make
signoff`` run it at both levels (``9326443``: slice 11 runs in 13 s, top 12
runs in 113 s, all passing). It fails on a copy of the pipeline with the
change of slice 108 (``tests/cases/voqs_pipeline_pops_in_sweep.sv``):

.. code-block:: text

   python3 scripts/bench_rules.py voqs_slice --run +test=burst \
     --replace rtl/voqs_pipeline.sv=tests/cases/voqs_pipeline_pops_in_sweep.sv
   rules: voqs_slice: FAIL +test=burst: ERROR: tb/voqs_slice_rules.sv:44: voqs_wheel: pops enabled while the sweep runs

Mutant runs
-----------

Both levels were run with ``signoff run ... --only design,bench,mutants
-j 4`` (the top with ``-j 3``), the slice at ``b7427f1`` (its bench has not
changed since) and the top at ``182fd8c``. The survivors carry the same
numbers and changes as at ``6c41767``.

.. code-block:: text

   voqs_slice  PASS  bench    14 of 14 items passed, 34 s
               PASS  mutants  all 28 of 30 (93.3%), control 17 of 20 (85%), 280 s
   voqs_top    PASS  bench    17 of 17 items passed, 272 s
                     note: the runs took 106 s in all; over 40 s makes gatesim and mutants slow
               PASS  mutants  all 28 of 30 (93.3%), control 20 of 20 (100%), 1979 s
               note: survivor 4 (all): rtl/voqs_pipeline_arbiter.sv:82: 'busy[i] && busy_queue[i] == queue' stuck at 0, in the logic of g_slice[5].u_slice.g_pipeline[0].u_pipeline.u_arbiter.grant_free
               note: survivor 25 (all): rtl/voqs_delay_chain.sv:25: u_test_controller.u_delay_3.tap[17] stuck at 0 at pin A of u_test_controller.u_delay_3.g_stage[17].u_buffer

=====  =======  ===========  ===================================
level  draw     ``6c41767``  ``182fd8c`` (top), ``b7427f1`` (slice)
=====  =======  ===========  ===================================
slice  all      28 of 30     28 of 30
slice  control  17 of 20     17 of 20
top    all      27 of 30     28 of 30
top    control  20 of 20     20 of 20
=====  =======  ===========  ===================================

Coverage did not drop: ``--only coverage`` at ``a8c1beb`` gave lines
99.509 % and branches 98.339 % at the top, 99.672 % and 98.813 % at the
slice, as at ``6c41767``. The top's twelve runs took 101 s, 106 s and
99 s in all in three bench runs (the last at ``f66e5c0``, where the slice's
eleven took 37 s and both levels' design and bench checks passed), against
92 s before. The idle BIST adds about 1,500
cycles to the BIST run, and no run has been shortened. Gate-level
simulation and the rest of sign-off were not run here.

Sign-off at ``6c41767``
-----------------------

.. code-block:: text

   signoff run signoff/voqs_slice.toml -j 8 --record     (commit 6c41767)
   PASS  bench        14 of 14 items passed (11 runs, with test=stall)
   PASS  gatesim      22 of 22 items passed
   PASS  coverage     lines 99.672 %, branches 98.813 %
   PASS  mutants      all 28 of 30 (93.3%), control 17 of 20 (85%)
   setup +25.8 ps SS, hold +9.5 ps FF, 49.15 mW, IR drop 0.219 %
   SIGNOFF PASS voqs_slice: 28 passed

   signoff run signoff/voqs_top.toml -j 8 --record       (commit 6c41767)
   PASS  bench        17 of 17 items passed
         note: the runs took 92 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     lines 99.509 %, branches 98.339 %
   PASS  mutants      all 27 of 30 (90%), control 20 of 20 (100%)
   setup +2.1 ps SS, hold +7.3 ps FF, 398.5 mW, IR drop 1.533 %
   SIGNOFF PASS voqs_top: 29 passed

Continuous integration then passed on a clean checkout of ``6c41767``
(16 steps, about 33 minutes), and rebuilt both levels to the same final
DEF as the signed-off build.

The top's twelve bench runs took 69 s together in an earlier run and 92 s
in this sign-off, beside the continuous integration run, above the 40 s
that sign-off sizes its gate-level and mutant repeats for. This was so
before these checks (the merge run grew by about a second), and no run has
been shortened.

Mutant survivors and two new bench checks
=========================================

Commits ``3f5c732`` and ``91afc71``. The whole sign-off at ``93b974d``
(``runs/clock_gating.rst``) left four survivors in each level's draw over
all modules and three in the slice's control draw. Each was read against the
RTL and tried by hand in a scratch copy of it. Three are now caught by new
checks, and the rest change nothing that the specification defines at the
level's ports.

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

Survivors that the ports do not show
------------------------------------

None of these is proven equivalent, and each stays listed.

=======  ==========================================  ===================================================
level    mutant                                      why no port shows it
=======  ==========================================  ===================================================
slice    5, class mask row gate, reset inverted      the sweep clears every row for at least 128 cycles
                                                     after every reset, before anything reads the row
slice    12, links write data bit 44 inverted        bit 44 lies in a link quarter's unused bits, which
                                                     only BIST reads, and BIST writes its own data
slice    98, wheel jump when a full turn behind      the served slot catches up 255 slots at a time
                                                     instead of at once, a few cycles a turn of lag on
                                                     an empty wheel, for which no latency is specified
slice    100, record bank 0 reads for bank 1         the extra reads are never sampled, since each lane
                                                     samples its own bank two cycles after its read
slice    108, pops enabled during the sweep          the sweep clears the walk state on its first edge,
                                                     and a walk cannot start while it runs
top      3, BIST with two operations in every        it writes 0 twice in two March elements, which
         element                                     changes no word and no result, only the BIST time
                                                     (1,752 cycles against 1,497), within the
                                                     specified bound of 2,000
top      4, arbiter queue compare in stage 2         the port compare on the same stage already holds
                                                     whenever the queue compare does
top      25, group 3 shift clock stopped             the delayed clocks reach only registers in shift,
                                                     the RTL ties scan_out low, and the return to
                                                     function resets both domains and sweeps the macros
=======  ==========================================  ===================================================

Sign-off
--------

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

Release 1.0
===========

Release 1.0 is the design of commit ``58e51ae``, whose build the
``make signoff`` run of the record Closure with margin and the full
sign-off made from a clean checkout. The release runs were made on that
build from a checkout of ``aa91303``, which differs from ``58e51ae`` only
in documents and run records. Among those is ``signoff.csv``, which the
``make signoff`` run wrote with ``--record`` and which the release runs'
``record`` check reads. Every other input that sign-off reads is the same. Each level ran alone, one after the other, with its own output
folder:

.. code-block:: sh

   signoff run signoff/voqs_slice.toml --release --out build/release/voqs_slice
   signoff run signoff/voqs_top.toml --release --out build/release/voqs_top

Both gave SIGNOFF PASS. The release bars raised nothing, so nothing was
fixed and no row was added to ``signoff/pending``. The ``record`` check,
which only the release run makes here, compared each level with
``signoff.csv`` and passed (23 items at the slice, 19 at the top). The
slice took 11 min 20 s (6.8 GB at most), the top 38 min 43 s (14.9 GB).

.. code-block:: text

   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=48.836 period_ns=0.851 setup_slack_ns=0.032574 hold_slack_ns=0.012109 timed_endpoints=68819
   SIGNOFF PASS voqs_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 2314 s
           note: the deck ran on 359 of the die's 1794 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=396.32 period_ns=0.851 setup_slack_ns=0.020045 hold_slack_ns=0.007436 timed_endpoints=76164
   SIGNOFF PASS voqs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the release runs, equal to those of the ``make signoff`` run:

================================  =========================  ==================================
figure                            slice                      top
================================  =========================  ==================================
setup slack, SS, every mode       +32.6 ps                   +20.0 ps
hold slack, FF, every mode        +12.1 ps                   +7.4 ps
power on the workload (estimate)  48.8 mW                    396.3 mW
cells after synthesis             41,763                     39,130
timed endpoints                   68,819                     76,164
DRC                               0 in 36 of 176 windows     0 in 359 of 1,794 windows
checks passed                     29                         30
================================  =========================  ==================================

The shift cases (``signoff/LEVEL_shift.toml``) were not run again. They
run with ``--only power,ir`` and so give no release verdict, and their
figures stand from the ``make signoff`` run.

Notes of the release runs
-------------------------

The runs printed these notes. Each passed its check, and each is answered
as follows.

- The top's ``exceptions`` check names the three shift-mode false paths
  inside one clock (to the scan flops' D pins, to the clock gates' enables
  and through the slices' functional inputs) as needing the project's own
  proof. ``make scan-enable`` gives it structurally, and it passed in the
  ``make signoff`` run of ``58e51ae``.
- The slice's ``rtl`` check rests 120 of its 24,944 compare points (the
  rate multiplier's partial products) on 20,000 random cycles rather than
  a proof. The project's own equivalence check (``make equiv``) proves the
  final netlist equal to the RTL at both levels, and it passed in the same
  run.
- The top's benches took 93 s, above the 40 s that sign-off sizes its
  gate-level and mutant repeats for (listed in the README's known limits).
- Seven drawn mutants survive the sign-off benches (slice 5, 12, 98, 100
  and 108, top 4 and 25). The record Mutant survivors and their answers
  gives each one's answer outside sign-off.
- DRC is judged on samples of windows, 36 of 176 at the slice and 359 of
  1,794 at the top, with the default seed.
- Timing through the register files, power and IR drop rest on their
  typical-only views and are estimates.

Hand-off views
--------------

``make handoff`` at both levels on the same build, from the clean checkout
of ``aa91303``, rewrote only the manifests (the views were current). Each
level has its 13 files, and each manifest names the commit as clean.
``make handoff-check LEVEL=voqs_top`` then loaded the top's views as an
integrator would and passed in 21 s. Every mode's SDC read cleanly on the
final netlist without physical cells, and the wrapper with the top as a
macro linked to its LEF and Liberty with all 601 pins agreeing. Slack at
the ports against the top's sign-off, in ``func`` (``capture`` and
``bist`` gave the same figures):

.. code-block:: text

   handoff-check: func SS setup inputs: worst 26.3 ps, grant_data[15] to u_grant_ingress.g_lane[0].port_item[15]$_DFFE_PP_/D; sign-off 20.0 ps (scan_in[3] to g_slice[1].u_slice/scan_in[1]), 6.3 ps
   handoff-check: func SS setup outputs: worst 80.6 ps, ...port_command[13]$_DFFE_PP_/QN to deq_data[109]; sign-off 135.7 ps (...deq_valid[3]$_DFFE_PP_/QN to deq_valid[3]), -55.1 ps
   handoff-check: func FF hold inputs: worst 13.0 ps, grant_data[7] to ...port_item[7]$_DFFE_PP_/D; sign-off 15.3 ps (the same path), -2.3 ps
   handoff-check: func FF hold outputs: worst 34.3 ps, u_grant_ingress.in_ready[1]$_DFF_P_/QN to grant_ready[1]; sign-off 62.4 ps (the same path), -28.1 ps
   handoff-check: func SS setup.rpt: 10 port paths of sign-off's report timed again, -16.2 to 17.5 ps against sign-off
   handoff-check: macro FF hold inputs through the model: 7.7 ps, grant_data[7] to u_block/grant_data[7]; netlist 13.0 ps, -5.3 ps
   handoff-check: voqs_top PASS

The views are mostly pessimistic, by up to 55 ps on outputs, because each
SDC counts the port delays from one named register clock pin where
sign-off counts from the mean arrival. On the ten setup paths of
sign-off's report they read from 16.2 ps less to 17.5 ps more slack than
sign-off. The check allows optimism up to sign-off's port-register spread
(25.6 ps at SS, 17.7 ps at FF), so an integrator who closes on these views
at the top's ports should keep that much margin.

Thread count of the slice's checks
----------------------------------

The slice's stages 2 to 6 in the signed-off build were dated nine minutes
after its final database. ``make signoff`` built the slice at 8 threads, but
its floorplan and scan target check (``make check LEVEL=voqs_slice``) ran at
the default of 4. The thread count is part of each stage's stamp, so that
check rebuilt the floorplan to the stitched placement at 4 threads and
judged that placement rather than the one that the final database came
from. The final database, its netlist and SPEF, the sign-off runs and the
other checks, which read the final files, were not affected.

The check was run again with ``THREADS=8`` on the signed-off build. It
rebuilt stages 2 to 6, and the clock tree stage's stamp then matched the one
recorded, so the rebuilt stitched placement is byte for byte the one that
the final database was built from. The targets were all met on it
(``check: pass  utilization 62.4%, target 63% within 3 points``, chains of
3,886 flops, every macro and pin target). The slice's ``config.mk`` now pins
8 threads, as the top's pins 6, and ``make signoff`` no longer passes a
thread count of its own, so that every make call for a level builds the
same layout.

The same hazard was met once more while the pictures were checked. ``make
picture LEVEL=voqs_slice`` from the final DEF, without the pin, rebuilt the
whole slice at 4 threads in the signed-off build. ``make gds
LEVEL=voqs_slice THREADS=8`` then rebuilt it, and the final database,
netlist and SPEF came out byte for byte equal to the checksums in the
hand-off manifest. The GDS differed only in the date fields of its records,
and the signed-off GDS was copied back from the hand-off folder. The
committed pictures (``images/closure_slice.png`` and
``images/closure_top.png``) are pixel for pixel those made again from the
final DEFs with ``PICTURE_FROM=build/LEVEL/12_finish.def``.

Not run or open
---------------

- ``signoff/pending`` keeps four rows of the project's own checks: the
  free scan-enable endpoints of the top's layout constraints, and the
  slice-input split at SS in ``func``, ``capture`` and ``bist`` (16.8 ps
  past the slice's 60% budget, with +25.6 ps of flat setup left).
- Flat timing gives the top +2.5 ps of hold at FF, thinner than the
  sign-off's +7.4 ps.
- No other seed was drawn for DRC.

Runs
====

Each row is a run that decided something. ``signoff.csv`` is written by
``signoff run --record`` and holds the figures that the next sign-off of
each level is compared against. Slack is at SS for setup and at FF
for hold unless the row says otherwise. Placement rows use ideal clocks and
estimated wires. Routed rows use extracted wires.

=====================  ======  ========  =========  ==========  =====  ===========  ========  ==========  =====================
record                 level   commit    stage      setup WNS   TNS    worst hold   overflow  router DRC  area
=====================  ======  ========  =========  ==========  =====  ===========  ========  ==========  =====================
slice_sizing           slice   <2a2be3c  synthesis  +2 ps est.  n/a    n/a          n/a       n/a         40,028 cells
slice_placement        slice   d406721   place      0 (+33 ps)  0      +1.4 ps      n/a       n/a         65.1%
slice_clock_tree       slice   efe6e1f   cts        0 (+21 ps)  0      +7.3 ps      n/a       n/a         9,345 um2
slice_route            slice   efe6e1f   finish     0 (+18 ps)  0      +10.3 ps     0         0           9,391 um2, 66.3%
slice_grid             slice   9bcf705   finish     0 (+22 ps)  0      +10.1 ps     0         0           drop 0.278%
top_route              top     f98eeb9   finish     0 (+16 ps)  0      +6.0 ps      0         0           125,370 um2
clean_build            slice   4db65cf   finish     0 (+16 ps)  0      +10.5 ps     0         0           flow gate
clean_build            top     4db65cf   finish     0 (+31 ps)  0      +6.5 ps      0         0           flow gate
slice_outline          slice   ff80715   finish     0 (+21 ps)  0      +8.0 ps      0         0           63.2% final
top_signoff            top     3cac95a   finish     0 (+5 ps)   0      +7.5 ps      0         0           drop 3.06% trial
signoff_pass           slice   b127f25   sign-off   0 (+21 ps)  0      +8.0 ps      0         0           SIGNOFF PASS
signoff_pass           top     b127f25   sign-off   0 (+5 ps)   0      +7.5 ps      0         0           DRC 3,205, drop 3.17%
clock_gating           slice   93b974d   sign-off   0 (+26 ps)  0      +9.5 ps      0         0           SIGNOFF PASS
clock_gating           top     93b974d   sign-off   0 (+2 ps)   0      +7.3 ps      0         0           SIGNOFF PASS
bench_survivors        slice   6c41767   sign-off   0 (+26 ps)  0      +9.5 ps      0         0           mutants 28 and 17
bench_survivors        top     6c41767   sign-off   0 (+2 ps)   0      +7.3 ps      0         0           mutants 27 and 20
bench_survivors        slice   b7427f1   mutants    n/a         n/a    n/a          n/a       n/a         mutants 28 and 17
bench_survivors        top     182fd8c   mutants    n/a         n/a    n/a          n/a       n/a         mutants 28 and 20
closure                top     5f3751e   eco        0 (+25 ps)  0      +7.4 ps      0         0           trim on 6c41767's top
closure                top     5b2829c   checks     n/a         n/a    n/a          n/a       n/a         FAIL flat link
closure                slice   a6d9bce   sign-off   0 (+33 ps)  0      +12.1 ps     0         0           SIGNOFF PASS
closure                top     a6d9bce   sign-off   0 (+21 ps)  0      +7.4 ps      0         0           FAIL port_buffers
closure                slice   58e51ae   sign-off   0 (+33 ps)  0      +12.1 ps     0         0           SIGNOFF PASS
closure                top     58e51ae   sign-off   0 (+20 ps)  0      +7.4 ps      0         0           SIGNOFF PASS
release                slice   58e51ae   release    0 (+33 ps)  0      +12.1 ps     0         0           PASS, run at aa91303
release                top     58e51ae   release    0 (+20 ps)  0      +7.4 ps      0         0           PASS, run at aa91303
release_1_1            top     <795e8d9  route      n/a         n/a    n/a          0         4           lanes staged, shorts
release_1_1            top     <795e8d9  finish     0 (+27 ps)  0      +9.4 ps      0         0           split 516.5 ps, cfg
release_1_1            top     <795e8d9  finish     0 (+30 ps)  0      +8.2 ps      0         0           split 527.8 ps, reset
release_1_1            top     <795e8d9  finish     0 (+33 ps)  0      +8.9 ps      0         0           split 515.6 ps, place
release_1_1            top     <01ba85d  finish     0 (+27 ps)  0      +8.0 ps      0         0           split 426.6 ps
release_1_1            slice   e9aad92   sign-off   0 (+31 ps)  0      +11.7 ps     0         0           SIGNOFF PASS, spares
release_1_1            top     e9aad92   sign-off   0 (+22 ps)  0      +9.3 ps      0         0           SIGNOFF PASS
release_1_1            slice   e9aad92   release    0 (+31 ps)  0      +11.7 ps     0         0           PASS, run at dab5fba
release_1_1            top     e9aad92   release    0 (+22 ps)  0      +9.3 ps      0         0           PASS, run at f61e2b7
release_1_1            slice   e9aad92   drc        n/a         n/a    n/a          n/a       n/a         0 DRC, seeds 1 to 10
release_1_1            top     e9aad92   drc        n/a         n/a    n/a          n/a       n/a         0 DRC, seeds 1 to 8
release_1_2            top     <4b3a9e7  eco        0 (+18 ps)  0      +9.5 ps      n/a       0           V4 to M6 changed
release_1_2            top     <4b3a9e7  eco        0 (+18 ps)  0      +9.5 ps      n/a       0           2 cells added, 2 removed
release_1_2            top     4b3a9e7   eco        0 (+18 ps)  0      +9.5 ps      n/a       0           frozen 19 of 19
release_1_2            top     ed19d0b   sign-off   0 (+22 ps)  0      +9.3 ps      0         0           1.1 split, 28 passed
release_1_2            slice   ed19d0b   sign-off   0 (+31 ps)  0      +11.7 ps     0         0           SIGNOFF PASS
release_1_2            top     bbc04f7   drc        n/a         n/a    n/a          n/a       n/a         0 DRC, seed 1
release_1_2            slice   bbc04f7   sign-off   0 (+31 ps)  0      +11.7 ps     0         0           SIGNOFF PASS
release_1_2            top     bbc04f7   sign-off   0 (+22 ps)  0      +9.3 ps      0         0           SIGNOFF PASS, ECO
release_1_2            slice   bbc04f7   release    0 (+31 ps)  0      +11.7 ps     0         0           PASS, run at 0f382c4
release_1_2            top     bbc04f7   release    0 (+22 ps)  0      +9.3 ps      0         0           PASS, run at 0f382c4
release_2_0            top     <c1d7d67  groute     -147 ps     n/a    -17.0 ps     n/a       n/a         test-pin gating checks
release_2_0            top     c1d7d67   groute     -48 ps      -2 ns  +3.0 ps      1 edge    n/a         deq_ready[3] path
release_2_0            top     c1d7d67   finish     0 (+26 ps)  0      +8.2 ps      0         0           gate 7 pass
release_2_0            slice   a4e977d   sign-off   0 (+31 ps)  0      +11.7 ps     0         0           SIGNOFF PASS
release_2_0            top     a4e977d   sign-off   0 (+25 ps)  0      +8.0 ps      0         0           SIGNOFF PASS, 421 mW
release_2_0            top     a4e977d   release    0 (+25 ps)  0      +8.0 ps      0         0           PASS, run at a4e977d
handoff_2_0            slice   a4e977d   hand-off   n/a         n/a    n/a          n/a       n/a         views +3.6 ps off, FAIL
handoff_2_0            top     a4e977d   hand-off   n/a         n/a    -2.2 ps      n/a       n/a         views -86.4 ps, FAIL
handoff_2_0            top     6d854b9   hand-off   n/a         n/a    +24.3 ps     n/a       n/a         views 0.0 ps off, PASS
handoff_2_0            slice   6d854b9   hand-off   n/a         n/a    +12.3 ps     n/a       n/a         views 0.0 ps off, PASS
=====================  ======  ========  =========  ==========  =====  ===========  ========  ==========  =====================

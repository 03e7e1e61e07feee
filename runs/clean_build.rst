Both levels from a clean checkout
=================================

Commit ``4db65cf``. The CI script was run on a fresh clone with an empty
``build/``, so both levels were rebuilt from synthesis to GDS with the
rebuilt slice grid, and the top was routed against the new slice views. It
took about 28 minutes, and every step passed:

.. code-block:: text

   ci: step slice-bench passed in 124 s      mutants 20 of 30 (open)
   ci: step top-bench passed in 638 s        mutants 23 of 30 (open)
   ci: step slice-flow passed in 161 s
   ci: step top-flow passed
   14 passed, 0 failed

The flow gate read on the final databases, with the layout constraints and
extracted wires:

======  ============  ==========  ========  ==========  ===============
level   setup SS      hold FF     unrouted  router DRC  unconstrained
======  ============  ==========  ========  ==========  ===============
slice   +16.25 ps     +10.53 ps   0         0           0
top     +30.79 ps     +6.49 ps    0         0           9,743 (pending)
======  ============  ==========  ========  ==========  ===============

The unconstrained ends at the top are the scan-enable pins, which the layout
constraints leave free so that shift paths get hold repair. Sign-off's modes
hold ``scan_en`` by case analysis.

The shift groups of the rebuilt top:

======  ============  ============  ============  ============
corner  step 0 to 1   step 1 to 2   step 2 to 3   group 0 skew
======  ============  ============  ============  ============
SS      1,337.3 ps    1,216.9 ps    1,193.5 ps    98.4 ps
FF      727.0 ps      663.8 ps      647.4 ps      62.5 ps
======  ============  ============  ============  ============

Scan shift through every chain, reset outputs in four-state simulation,
memory BIST on the final netlists and the SLVT share passed at both levels.

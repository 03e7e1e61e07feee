Whole sign-off of both levels
=============================

Commit ``b127f25``, on the layouts of the records Slice outline at 63% routed
and Top: first whole sign-off. The slice was run first with ``--record``, then
the top, which takes each slice's power and verdict from the slice's run, and
then the random-fill shift case of both levels (``signoff/LEVEL_shift.toml``
with ``--only power,ir``).

Slice
-----

.. code-block:: text

   PASS bench 13/13, coverage 3/3, mutants 2/2, gatesim 20/20, equiv 6/6, rtl 7/7
   PASS slack 72/72, clocks, electrical, sdc, constrained, exceptions, crossings
   PASS placement, macros, grid, routing, power 3/3, ir 2/2, drc 3/3, lvs 7/7
        note: the deck ran on 36 of the die's 176 windows; --seed draws others
   SIGNOFF PASS voqs_slice

=============================  ===============================================
figure                         value
=============================  ===============================================
setup slack, SS, every mode    +21.5 ps (func, capture, bist), +2,740.8 ps (shift)
hold slack, FF, every mode     +8.0 ps
utilization, final             63.2%
mutants                        28 of 30, 17 of 20 in control
coverage                       99.7% of lines, 99.1% of branches
power, workload window         101.6 mW (81.3 mW of it in the register files)
IR drop, functional            0.399% (2.79 mV), share 0.4%
power, shift window            21.7 mW (15.0 mW in the register files)
IR drop, shift                 0.074% (0.52 mV), share 0.4%
=============================  ===============================================

The functional drop leaves 0.001 points of margin. It rests on the register
files' typical-only Liberty power (6.3 mW each) plus the specification's 1.8
and 1.2 mW, and is an estimate.

Top
---

.. code-block:: text

   PASS bench 17/17, coverage, mutants 2/2, equiv, rtl, crossings, structure, levels
   PASS slack 72/72, clocks 32/32, electrical, sdc 40/40, constrained 33/33, exceptions
   PASS placement, macros, grid, routing 5/5, power 5/5, lvs
   FAIL ir    drop/VDD: 3.172 % (at most 2), 22.2 mV at g_slice[3].u_slice (393.192, 82.977)
              drop/VSS: 2.8581 % (at most 2), 20 mV at g_slice[0].u_slice (58.824, 82.593)
   FAIL drc   rule/M4.W.3: 3205 of 'M4 vertical width may not be an even integer
              multiple of its minimum width' ... stock blocks have none
   OPEN gatesim (listed)
   SIGNOFF FAIL voqs_top: 26 passed; failed: ir, drc; open: gatesim

The IR and DRC rows were added to ``signoff/pending`` after this run, so a
run now ends OPEN on them.

=============================  ===============================================
figure                         value
=============================  ===============================================
setup slack, SS                +5.4 ps (func, capture, bist), +701.1 ps (shift)
hold slack, FF                 +7.5 ps
mutants                        27 of 30, 17 of 20 in control
coverage                       99.5% of lines, 99.0% of branches
power, workload window         834.8 mW, 813.1 mW of it in the eight slices
IR drop, functional            3.17% VDD, 2.86% VSS, share 2.0% (missed)
IR drop, shift                 0.680% (4.76 mV) at 184.2 mW, share 2.0%
=============================  ===============================================

In the shift case the slices are simulated from their final netlists, so
their chains shift too, and each slice counts with the 21.7 mW of its own
shift case. A first run that named the slice's shift report left the slices
at no power and is not counted.

Not signed off
--------------

- The slice's PASS rests on a DRC sample that missed rule M4.W.3 on its M4
  to M5 grid vias, which the top's sample found (the record Top: first whole
  sign-off).
- The top's gate-level runs stop on the slices' assertions from a random
  start.
- The design has no clock gates.

Each stands in ``signoff/pending`` or in the README's open items.

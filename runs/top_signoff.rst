Top: first whole sign-off
=========================

Commits ``ff80715`` to ``8cf88ac``. The top was rebuilt on the
101.52 x 152.28 um slice (the record Slice outline at 63% routed), which gives
a die of 452.08 x 380.56 um (1.188:1), and then judged by a whole
``signoff run`` in every mode and by the project's own checks. Each miss below was traced to its cause
and fixed in the next build unless the last section lists it.

Shift groups timed without wires
--------------------------------

The group script extracted the routed wires but never read them back, so it
timed every wire at zero. It reported 160.6 ps of skew in group 0 (top
registers at 362 ps, slices 0 and 4 at 522.6 ps). With the SPEF written and
read back, as every flow stage does, group 0 is 602 to 673 ps. The group
figures in the records Top: real slice views, clock trees, routing and shift
groups, and Both levels from a clean checkout, came from the same script
and rest on zero wires too.

Stream, crossings and shift constraints
---------------------------------------

The first sign-off of the rebuilt top failed four checks:

.. code-block:: text

   FAIL lvs        gds/cells: 8 cells differ between the GDS and the database:
                   g_slice[4].u_slice (voqs_slice) is not at its place in the GDS ...
   FAIL crossings  qualified/u_register_block.u_crossing.held_write: scan_out[3] takes
                   u_register_block.u_crossing.held_wdata with no select ...
   FAIL sdc        input_delay/shift: scan_in[0], scan_in[1] ...: [1.917, 1.917] ns
                   against the mean clock arrival at SS (min at most 2.5, max at least 2.5)
   FAIL constrained input_delay/shift: 2 inputs have no set_input_delay: fab_rst_n, rst_n

- The DEF reader placed the four MX slices mirrored below their places in
  the stream. The stream script now sets each block from the DEF's location
  and orientation.
- Chain 3 ended on a fab_clk register, a crossing into ``scan_out[3]``, which
  is timed against clk. Each top segment now ends on a clk register.
- The shift port times counted from the scan_clk pin and read 0.58 ns early
  against the mean clock arrival. They now count from group 0's mean
  arrival, and the resets take the tester's input delay in shift.

Grid
----

The functional IR case gave 4.09% on VDD and 4.37% on VSS against the top's
2.0% share, at 806 mW. A trial with M8 and M9 at their widest strap (2.0 um
every 6 um, from 1.6 um every 8 um) gave 3.06% and 2.76% on the same top, so
the mesh carries most of the drop, and the change was kept. The power is
that of eight slices at 98.0 mW each, of which 64.4 mW is the register
files' Liberty clock power that sign-off adds to the specification's 1.8 and
1.2 mW.

Flat timing
-----------

``make flat`` links the slices' final netlists with one SPEF copy each. In
shift it found 1,578 hold misses of up to 3.65 ns at SS, from top registers
in group 0 to the slices' port registers in later groups. The false path to
the slices' functional inputs ends at pins that a flat netlist makes
hierarchical, so it matched nothing there. The paths are now cut through
those pins when the slices are linked flat. ``make scan-enable`` proves the
reason of both shift false paths on the final databases (every SE pin is
driven from ``scan_en`` through buffers or inverter pairs, and each of the
slice's 266 loaded functional inputs reaches one port register's D pin).

Final figures
-------------

Sign-off of the final top, slices by their views (``build/signoff/voqs_top``):

.. code-block:: text

   PASS slack 72/72, clocks 32/32, electrical 25/25, sdc 40/40, constrained 33/33
   PASS crossings, equiv, rtl, lvs, routing 5/5, placement, grid, macros, coverage
   FAIL drc        rule/M4.W.3: 3205 of 'M4 vertical width may not be an even integer
                   multiple of its minimum width' at (345.33, 370.79) ...
   FAIL gatesim    0 of 24: voqs_command_output.sv:65: Assertion failed ... credit_in_range

===================  ==========  ==========  =========  =========
mode                 setup SS    setup FF    hold SS    hold FF
===================  ==========  ==========  =========  =========
func, capture, bist  +5.4 ps     +187.4 ps   +20.2 ps   +7.5 ps
shift                +701.1 ps   +226.2 ps   +20.2 ps   +7.5 ps
===================  ==========  ==========  =========  =========

Flat timing (``make flat``), every mode, both levels' netlists and SPEF:

===================  ==========  =========  ==========  =========
mode                 setup SS    hold SS    setup FF    hold FF
===================  ==========  =========  ==========  =========
func, capture, bist  +6.4 ps     +13.2 ps   +190.2 ps   +7.5 ps
shift                +683.5 ps   +20.0 ps   +226.4 ps   +7.5 ps
===================  ==========  =========  ==========  =========

Shift groups (``make groups``):

======  ==============  ==============  ==============  ============  ===========
corner  step 0 to 1     step 1 to 2     step 2 to 3     group 0 skew  groups 1-3
======  ==============  ==============  ==============  ============  ===========
SS      1,279.1 ps      1,253.2 ps      1,247.3 ps      71.9 ps       1.0 ps
FF      659.6 ps        679.3 ps        678.5 ps        31.3 ps       1.1 ps
======  ==============  ==============  ==============  ============  ===========

The skew of groups 1 to 3 is between the two slices' clock pins, each with
the view's internal latency, and leaves out the skew inside a slice (24 ps
at SS by sign-off).

The scan shift through all 16 chains (4,495 to 4,498 bits each), reset
outputs on the RTL and the final netlists, memory BIST on the final
netlists with the slices' netlists in, the SLVT share (6.7%), ``make
check`` and ``make equiv`` passed.

Open
----

- DRC: the slice's M4 to M5 vias on the register files' rails have an M4
  enclosure 0.096 um high, an even multiple of M4's width. The slice's own
  run sampled 36 of its 176 windows and missed them. The fix is a via whose
  M4 enclosure is an odd multiple, checked against the slice's IR drop.
- Gate-level runs: the slices are simulated as RTL at the top, and their
  assertions judge random state before their reset has acted.
- The IR drop of this run is not a figure: the slices' own run was missing,
  so sign-off took them at no power. The record Whole sign-off of both levels
  has the run with the slices' power.

.. image:: images/top_route.png
   :width: 400

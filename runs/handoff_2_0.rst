Hand-off views of release 2.0: port timing as sign-off's
========================================================

The release 2.0 build's hand-off views failed ``make handoff-check`` in
shift at the top, where they read a hold violation that sign-off does not
show. This record covers the cause, the three changes that led to the
views as they are now, and the checks on the ``make signoff`` build of
``a4e977d`` (layout, sign-off and extraction unchanged).

The miss
--------

.. code-block:: text

   handoff-check: shift FAIL FF hold outputs: worst -2.2 ps, u_register_block.u_ahb_slave.ahb_rdata[31]$_DFFE_PP_/QN to ahb_rdata[31]; sign-off 50.9 ps (...), -53.1 ps, negative

Sign-off counts each clock's port delays from the register nearest the
mean clock arrival at each corner, which is another register at SS than at
FF (``u_dequeue_merge.g_lane[3].g_entry[2].entry[15]`` and
``u_backlog_ingress.g_lane[3].second_item[29]`` for ``clk``). The flat SDC
has one reference pin for each port and clock edge, so it counted from one
register and widened every delay by the spread of all register clock
arrivals about it. In shift at FF that spread was 53 ps, more than the
output's margin. Every port path read equal to sign-off or up to 86.4 ps
worse.

The slice's views had never been checked against the slice's sign-off.
On the same build they failed the same check the other way, up to 3.6 ps
more optimistic than sign-off on input paths (``cfg_wdata[12]`` at FF),
because they were timed on the final stage's extraction with one
reference register and no widening.

Three changes
-------------

1. One reference register for all corners, chosen so that its clock
   arrival lies at the same distance from sign-off's register at SS and at
   FF, and every delay moved by that distance instead of the spread. Shift
   passed at the top (``ahb_rdata[31]`` +14.7 ps at FF) but the views still
   read 10 to 68 ps pessimistic in shift, and the functional inputs at SS
   read up to 2.5 ps optimistic (``backlog_data[37]``), so the check
   failed. The distance of two reference registers does not give the
   clock reconvergence credit that a path gets from each.

2. One SDC for each mode and corner, each counting from the register that
   sign-off's own timer counted from at that corner (its effective
   constraints), with the delays as written, and the check timing one
   corner in each session and reading the parasitics after the
   constraints. Functional FF passed at 0.2 to 0.5 ps from sign-off, but
   functional SS still read up to 1.5 ps optimistic on about 900 port paths
   and shift 10 to 69 ps pessimistic. On one of those paths the router's timer
   and the open timer that sign-off runs read the same netlist, SPEF and
   SDC differently:

   .. code-block:: text

      router's timer, shift SS, hold to ahb_rdata[1]   156.55 ps  (clkbuf_2_0_0__012363_/Y 51.13 ps)
      open timer, same files                            225.34 ps  (clkbuf_2_0_0__012363_/Y 45.53 ps)
      sign-off                                          225.34 ps

3. The check in the open timer that sign-off runs, with copies of the
   kit's sequential Liberty whose clock gates' clock-to-output arcs carry
   no condition, as that timer needs (``scripts/clock_gate_liberty.py``;
   sign-off reads its own copies alike). Both levels' netlist views are
   timed on sign-off's extraction. The slice's Liberty stays on the final
   stage's extraction, the abstract with which the top was built and
   signed off.

Checks
------

``make handoff`` and ``make handoff-check`` at both levels on the build of
the ``make signoff`` run of ``a4e977d``, with the scripts of the commit
that records this run:

.. code-block:: text

   handoff-check: shift FF hold outputs: worst 50.9 ps, u_register_block.u_ahb_slave.ahb_rdata[31]$_DFFE_PP_/QN to ahb_rdata[31]; sign-off 50.9 ps (...), 0.0 ps
   handoff-check: shift FF hold outputs: 254 port paths of sign-off's facts timed again, -0.0 ps (...) to 0.0 ps (...) against sign-off
   handoff-check: func SS setup inputs: 960 port paths of sign-off's facts timed again, -0.0 ps (...) to 0.0 ps (...) against sign-off
   handoff-check: macro SS setup inputs through the model: 32.7 ps, deq_ready[0] to u_block/deq_ready[0]; netlist 24.7 ps, 8.0 ps
   handoff-check: voqs_top PASS
   handoff-check: macro SS setup inputs through the model: 81.8 ps, time_now[23] to u_block/time_now[23]; netlist 78.9 ps, 3.0 ps
   handoff-check: voqs_slice PASS

Each level passed all nine parts (four modes at SS and FF, and the block
view). Sign-off's facts gave 13,392 port paths at the top and 6,752 at the
slice, and every one read within 0.05 ps of sign-off. The block views read
up to 8.0 ps (top) and 3.0 ps (slice) more setup slack than the netlist at
an input, within the port registers' spread that the check allows for a
model that gives every port register one clock arrival.

Fault cases on the same build:

.. code-block:: text

   handoff-reference-fault: PASS, the check fails on the view counted from the FF registers   (top and slice)
   handoff-check-fault: PASS, the check fails on tests/cases/voqs_top_func_misnamed.sdc
   handoff-sdc-fault: PASS, the flat constraints are refused on tests/cases/voqs_slice_func_proc.sdc

The reference fault writes the functional SS file with the FF registers.
At the top it read 4.7 ps more hold than sign-off on ``backlog_data[87]``,
at the slice 1.3 ps more setup on ``deq_valid[0]``.

========================================  ==================  ==================
hand-off check on the a4e977d build       before              after
========================================  ==================  ==================
top, port paths against sign-off          -86.4 to 0.0 ps     0.0 ps
top, shift FF hold at ``ahb_rdata[31]``   -2.2 ps             +50.9 ps
slice, port paths against sign-off        -35.9 to +3.6 ps    0.0 ps
verdict                                   top FAIL (shift),   PASS at both
                                          slice FAIL          levels
========================================  ==================  ==================

Not run
-------

- The TT files are written like the others but not checked, because the
  check times SS and FF as sign-off's verdicts do.
- The views were not loaded into any timer other than the open one and the
  router's.

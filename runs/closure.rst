Closure with margin and the full sign-off
=========================================

Commits ``b7427f1`` to ``58e51ae``. The sign-off at ``6c41767`` passed
with 2.1 ps of setup at the top, on a grant input, and with the slice
constrained with 40% of the period outside its pins, against the plan's
60%. This record covers the port budget, the top's margin, the outline
goals and the first ``make signoff`` run, which rebuilt both levels from a
clean checkout and signed them off in one run.

Outline goals
-------------

The limits now hold the outline as a goal on ``die_area_um2``: the slice at
most 15,460 um\ :sup:`2` and the top at most 172,044 um\ :sup:`2`. The
outlines are unchanged at 101.52 x 152.28 um (15,459.5 um\ :sup:`2`) and
452.08 x 380.56 um (172,043.6 um\ :sup:`2`), and both goals pass.

The slice's port budget
-----------------------

The plan gives each side of a slice boundary 40% of the period and the wire
between them 20%, so the slice must close its port paths with 60% (511 ps)
of input and output delay. Its SDC and sign-off configuration gave 40%
(340 ps), which left the slice 60% inside and the top only 40% for its
logic and the wire. Both now give 60% in every mode (3.0 ns of the 5 ns
shift period), and the plan's section Budgets says so (``6bab42b``).

The first build with 511 ps failed the flow's own timing by 23.9 ps, on
``scan_en`` through its buffer tree to the clock gates' SE pins. The
layout constraints leave ``scan_en`` and ``test_mode`` free for hold
repair, and with them under the full input delay the tree could not reach
the gates' 69 ps setup time. Both pins change only with the clocks stopped,
and every sign-off mode holds them by case analysis, so the layout
constraints now give them no share of the period. The new synthesis then
left the routed slice at 17.8 ps of setup in the flow, and the routed
repair now works to 25 ps of setup at SS and 10 ps of hold at FF
(``7e47563``, ``6ba13fe``).

The split is shown by the top's flat timing (``make flat``), which times
each slice pin at its first leaf load or its leaf driver, from the mean
register clock arrival of that slice. The slice's outputs stay within their
40% everywhere. The slice's inputs do not at SS: the spine registers drive
the grant lanes to column 3 and the backlog lanes to column 0 in one cycle,
and the latest input arrives 16.8 ps past the 60% that the slice assumes.
The flat paths still keep 25.6 ps of setup, because the slices' own input
paths are shorter than their 40%. The miss is listed in ``signoff/pending``
for func, capture and bist at SS.

.. code-block:: text

   flat: voqs_top func SS split inputs 527.4 ps at g_slice[3].u_slice/input183/A (grant_data[60]), budget 510.6 ps
   flat: voqs_top func SS split outputs 263.7 ps at g_slice[1].u_slice/output268/Y (backlog_credit[0]), budget 340.4 ps
   flat: voqs_top func FF split inputs 347.6 ps at g_slice[3].u_slice/input115/A (grant_data[114]), budget 510.6 ps
   flat: voqs_top func FF split outputs 116.2 ps at g_slice[1].u_slice/output268/Y (backlog_credit[0]), budget 340.4 ps

The top's setup margin
----------------------

At ``6c41767`` the worst top path ran from ``grant_data[55]`` to
``u_grant_ingress.g_lane[1].port_item[23]/D`` under the 465 ps input delay,
which counts from the mean clock arrival at the top's registers. The path
was read in sign-off's report, in a timing session with sign-off's own
parasitics and in flat timing (times in ps, SS, func).

=================================  =========  ==========================  =====
part                               sign-off   flow session, sign-off RC   flat
=================================  =========  ==========================  =====
reference clock arrival (late)     716.8      712.7                       699.5
pin and input buffer               34.0       34.0                        33.8
load-enable mux (AO32)             26.2       26.2                        26.4
five hold buffers                  183.3      183.3                       183.8
capture clock arrival (early)      620.8      621.2                       620.4
slack                              +2.1       +6.7                        +18.5
=================================  =========  ==========================  =====

The pin and its first register are close together (0.7 fF of wire), and
the only logic ahead of the register is its load-enable mux. Most of the
path is five hold buffers. The capture register's clock arrives 96 ps
before the reference pin's late arrival: the 5% derate on the 0.7 ns tree
takes about 35 ps from each side, and an input gets no reconvergence
credit. The same derate makes the hold check at FF need about 45 ps of
delay on the path, but hold repair on the tree stage's estimates had left
30 ps more than that on the routed wires. Each hold buffer costs about 2.5
times its FF delay in setup at SS.

The gap between the timers comes from the reference pin, not from the
path. The flat session averages the clock arrival over every register of
the hierarchy, 71,881 with the slices' 62,256, whose mean (652.8 ps) is
17 ps earlier than the top's own registers' (669.8 ps). Flat timing is
therefore 17 ps optimistic on the top's input ports, and its +11.6 ps came
from another path (slice 5's ``deq_valid[0]`` into the merge), which
sign-off does not time whole. Between sign-off and a flow session on the
same parasitics the pick of the reference pin among registers within
0.04 ps of the mean moved the launch by 3.9 ps.

The fix is in the routed repair (``5f3751e``, ``870bb58``). On every path
short of the setup target (30 ps at the top), it takes hold buffers out from
the endpoint back while the hold paths through each keep the hold margin
and a 5 ps guard at both corners, and then repairs setup to the target. On
the routed top of ``6c41767`` this took out 240 buffers and brought setup
from -21.7 to 12.2 ps, and the repair round to 24.5 ps, with hold at 7.4 ps
(flow timing). That top was timed before its own repair (its routed
stage ``9_route``), at -21.7 ps, and that stage's repair brought it to
0.7 ps, the figure in the list below. On the built top the trim took out 41
buffers (8.1 to 27.6 ps), and the repair round left 28.9 ps of setup and
7.5 ps of hold. No register was
added in front of the grant lanes, so the idle-grant latency is unchanged
at 14 cycles.

Worst ten setup paths in the flow's routed timing (ps, SS), before at
``6c41767`` and after at ``58e51ae``:

.. code-block:: text

   slice before                                          slice after
   21.34 u_wheel.served_slot[0] -> served_time[15]       25.98 lane_valid[3] -> u_backlog_fifo.head_data[22]
   21.41 balance_s4[0] -> record bank 0 (p1)             26.13 u_search.limit[1] -> scan_upper[12] (p1)
   22.03 balance_s4[0] -> record bank 0 (p1)             26.38 u_wheel.current_slot[4] -> scan_upper[5] (p1)
   23.05 rate_s4[11] -> partial_product[48]              27.17 u_search.scan_lower[13] -> slot[1] (p1)
   23.82 balance_s4[0] -> record bank 1 (p1)             27.20 u_rate_multiplier.cost[0] -> shaper macro
   24.07 base_s6[0] -> shaper macro (p1)                 27.32 balance_s4[0] -> record bank 0 (p1)
   24.19 port_credit[38] -> ready_s4 (p1)                27.36 budget_s4[7] -> partial_product[80]
   24.23 u_search.scan_lower[13] -> slot[0] (p1)         27.70 u_wheel.current_slot[2] -> scan_upper[1]
   24.38 balance_s4[0] -> record bank 1 (p1)             28.16 u_wheel.place_offset[0] -> heads macro (p1)
   24.68 u_search.scan_lower[13] -> slot[1] (p1)         28.24 u_search.found -> served_time[26]

   top before                                            top after
    0.73 grant_data[5] -> lane 0 port_item[5]            28.91 grant_data[15] -> lane 0 port_item[15]
    1.70 grant_data[9] -> lane 0 port_item[9]            29.32 grant_data[90] -> lane 2 port_item[26]
    1.95 grant_data[55] -> lane 1 port_item[23]          29.40 deq_ready[0] -> output 0 first_command[18]
    2.02 grant_data[111] -> lane 3 port_item[15]         29.81 deq_ready[0] -> output 0 first_command[34]
    2.20 grant_data[125] -> lane 3 port_item[29]         30.10 grant_data[84] -> lane 2 port_item[20]
    2.22 grant_data[122] -> lane 3 port_item[26]         30.18 deq_ready[0] -> output 0 first_command[29]
    2.25 grant_data[80] -> lane 2 port_item[16]          30.35 deq_ready[0] -> output 0 first_command[30]
    2.28 grant_data[44] -> lane 1 port_item[12]          30.38 grant_data[3] -> lane 0 port_item[3]
    2.42 grant_data[39] -> lane 1 port_item[7]           30.79 deq_ready[0] -> output 0 first_command[40]
    2.42 grant_data[52] -> lane 1 port_item[20]          31.15 grant_data[25] -> lane 0 port_item[25]

(p1 marks pipeline 1, the others are pipeline 0. The top's lanes are
those of the grant ingress, and its outputs those of the dequeue merge.)

Bad inputs of the project's checks
----------------------------------

Each bad input in ``tests/cases`` was given to its check once more on the
built design, and each failed as it should (commands in the table of the
test folder, ``tests/README.rst``). The first failing line of each:

.. code-block:: text

   gate_damage.tcl            gate: FAIL routed 48714 signal nets: 1 unrouted _00358_, 290 partly routed ...
                              gate: FAIL drc 1 router DRC markers (9_route 1, 11_eco 0); 11_eco report empty ...
                              gate: FAIL macros 10 macros, 5 faults ...   gate: FAIL supply ... (_42891_/VSS)
   voqs_slice_gate_bad.sdc    gate: FAIL constrained 8429 unconstrained endpoints (backlog_credit[0], ...)
                              gate: FAIL setup worst setup slack -456.57 ps at SS over 1 path groups
   scan_chains_short.txt      shift: chain 0: FAIL 5 of 5 bits wrong
   slvt_swap.tcl              slvt: voqs_slice: FAIL SLVT 37.1% of cells, limit 25%
   scan_enable_gate.v         scan-enable: FAIL voqs_slice: 3 scan enable pins (1 of them clock gates'), 1 not driven ...
   scan_enable_inverter.v     scan-enable: FAIL voqs_slice: 2 scan enable pins (0 of them clock gates'), 1 not driven ...
   scan_enable_input_paths.v  scan-enable: FAIL voqs_slice: 1 functional inputs ... 2 endpoints other than a scan flop's D pin
   voqs_slice_func_tight.sdc  flat: voqs_slice func SS FAIL setup -174.0 ps (TNS -357022.0, 5686 violating) ...
   voqs_top_func_late_derate  flat: voqs_top func FF FAIL setup 85.7 ps ..., split over budget: split inputs 551.7 ps ...
   netlist_faults.py          equiv-fault: the faulty netlist was told apart from the RTL
   voqs_slice_func_proc.sdc   sdc: tests/cases/voqs_slice_func_proc.sdc:9: line not understood: proc load_outputs {load} {
   voqs_top_func_misnamed     handoff-check: func FAIL read_sdc ...: [WARNING STA-0366] port 'grant_vld*' not found.
   signoff_report_failed_...  verdict PASS, not passed: slack fail
   voqs_top_shift_stale_...   shift-power: FAIL slice case 22.06 mW, top case assumes 25.00 mW (13.33% apart, at most 1%)
   voqs_pipeline_pops_in_...  rules: voqs_slice: FAIL +test=burst: ERROR: ... voqs_wheel: pops enabled while the sweep runs

The make signoff runs
---------------------

``make signoff SIGNOFF_FLAGS=--record`` ran three times on clean clones of
main with an empty build folder, the slice built at 8 threads and the top
at its pinned 6.

- ``5b2829c``: stopped after the top's project checks. The top's flat
  timing read the slice's netlist as the top's (``flat: voqs_top func SS
  FAIL link: ORD-2010``), because the slice's exported settings reached the
  parts that followed. The script now clears make's exported settings
  before its first part (``a6d9bce``).
- ``a6d9bce``: every part passed but the top's sign-off, which failed one
  electrical item: ``port_buffers: 2 ports meet logic with no buffer or pad
  between: deq_ready[0], deq_ready[3]``. Repair at placement had taken out
  those port buffers on a short path. The routed repair now buffers every
  unbuffered input pin and holds the port buffers through its own repair
  (``58e51ae``). The slice's whole sign-off passed in that run as in the
  third, on the same slice.
- ``58e51ae``: the run that signs the design off.

.. code-block:: text

   signoff-all: PASS slice-build in 175 s
   signoff-all: PASS top-build in 451 s
   signoff-all: PASS slice-targets in 38 s
   signoff-all: PASS slice-gate in 12 s
   signoff-all: PASS slice-checks in 47 s
   signoff-all: PASS slice-equiv in 35 s
   signoff-all: PASS slice-shift in 478 s: SIGNOFF PARTIAL voqs_slice_shift (not signed off): 2 passed (verdict PARTIAL, 2 checks passed or not applicable)
   signoff-all: PASS slice-shift-power in 0 s
   signoff-all: PASS slice-signoff in 1054 s: SIGNOFF PASS voqs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record (verdict PASS, 34 checks passed or not applicable)
   signoff-all: PASS top-targets in 6 s
   signoff-all: PASS top-gate in 11 s
   signoff-all: PASS top-groups in 12 s
   signoff-all: PASS top-checks in 329 s
   signoff-all: PASS top-equiv in 11 s
   signoff-all: PASS top-shift in 1378 s: SIGNOFF PARTIAL voqs_top_shift (not signed off): 2 passed (verdict PARTIAL, 2 checks passed or not applicable)
   signoff-all: PASS top-signoff in 3580 s: SIGNOFF PASS voqs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record (verdict PASS, 34 checks passed or not applicable)
   signoff-all: PASS both levels signed off and every project check passed

Sign-off figures of the run at ``58e51ae``:

================================  ======================  ================================
figure                            slice                   top
================================  ======================  ================================
setup slack, SS, every mode       +32.6 ps                +20.0 ps
hold slack, FF, every mode        +12.1 ps                +7.4 ps
power on the workload (estimate)  48.8 mW                 396.3 mW
static IR drop (estimate)         0.226%                  1.524% VDD, 1.373% VSS
shift case power and IR drop      22.0 mW, 0.061%         187.2 mW, 0.691%
DRC                               0 in 36 of 176 windows  0 in 359 of 1,794 windows
mutants caught, all and control   28 of 30, 17 of 20      28 of 30, 20 of 20
coverage, lines and branches      99.7% and 98.8%         99.5% and 98.3%
cells after synthesis             41,763                  39,130
================================  ======================  ================================

The layout pictures below, ``images/closure_slice.png``
and ``images/closure_top.png``, were written by ``make picture
PICTURE_FROM=build/LEVEL/12_finish.def`` from the final DEF of each level and reduced to 400 and 700 pixels wide by ImageMagick (``convert -resize``).

.. image:: images/closure_slice.png
   :width: 200

.. image:: images/closure_top.png
   :width: 350

Not run or open
---------------

- The release run (``signoff run --release``) was not part of this run.
  It followed on the same build (record Release 1.0).
- The split at the slice inputs misses at SS (above) and is listed in
  ``signoff/pending``.
- Flat timing gives the top 2.5 ps of hold at FF in func, against 7.4 ps at
  ``6c41767``. It passes, but it is thinner than the sign-off's figure.
- The trim and the port buffers were tried on the built top and on the
  routed top of ``6c41767`` only.


Clock gating, the slice's grid vias and the second whole sign-off
=================================================================

Commits ``d5b069c`` to ``93b974d``. The first whole sign-off (the record
Whole sign-off of both levels) left the top with three misses: its functional
IR drop, rule M4.W.3 on the slice's grid vias, and its gate-level runs,
which stopped on the slices' assertions. The design also had no clock
gates. This record covers the changes that closed all four, and the whole
sign-off of both levels that followed.

Register file clocks
--------------------

Of the slice's 101.6 mW on the workload, 81.3 mW was in its ten register
files. The kit's register-file view charges 1.345 pJ on each edge of each
of the two clock pins, about 6.3 mW a macro at 1.175 GHz, whether or not the
macro is accessed, and sign-off adds the specification's 1.8 and 1.2 mW on
top. Each SRAM wrapper now gates the macro's read and write clock with the
port's enable, or with an earlier superset of it where the read enable comes
from the pop loop (the wheel's heads and links).

The first layout with the gates clocked the macros 78 ps behind the flops
instead of 60 ps ahead of them:

.. code-block:: text

   ICGx1 .../u_wheel.u_heads.u_read_gate.u_icg/GCLK   cap 25.89 fF  slew 393.05 ps  delay 171.17 ps
   cts: SS .../u_wheel.u_heads.u_macro/rclk clocked -85.6 ps ahead of the registers (281.1 ps)

A macro clock pin is 25 fF, which the smallest gate drives with a 390 ps
slew. The clock tree stage now takes the gates (not the macro pins) off the
register tree, places each pair beside its macro's clock pin, and sizes the
gates with the buffer that feeds them. All twenty came out as ICGx5, and the
macros are clocked 60 to 62 ps ahead of the flops again.

Register banks
--------------

The ingress, output, wake and pop FIFO entries and the class mask rows of
the slice, and the merge FIFOs, skid, ingress and register-block data
registers of the top, now load on gated clocks: 228 gates over 3,668 of the
slice's 7,772 flops (with the register files' 20), and 202 gates over 8,966
of the top's 9,738. Every enable is built from registers through a few
gates, or is an earlier superset of the exact one. At placement the worst
enable pin had 243.7 ps of setup slack with ideal clocks, against 32.1 ps at
the worst D pin. Every bench test passed with two seeds, and the register
traces of every test equalled those of the ungated RTL.

Flat timing of the top then failed in shift at SS:

.. code-block:: text

   Startpoint: ahb_size[2] (input port clocked by scan_clk_group0)
   Endpoint: u_register_block.u_crossing.u_request_gate.u_icg
             (rising clock gating-check end-point clocked by scan_clk_fabric)
                        -205.1   slack (VIOLATED)

In shift, ``scan_en`` holds every gate open through its test enable, so
nothing is captured at a gate's enable. The top's shift constraints cut the
paths to the gates' enables, as they already cut those to the scan flops' D
pins, and ``make scan-enable`` now proves that every gate's test enable
comes from ``scan_en`` (202 gates at the top, 248 in the slice). A netlist
whose gate takes ``test_mode`` there fails it
(``tests/cases/scan_enable_gate.v``).

Grid vias on the register files
-------------------------------

The grid generator padded each M4 to M5 via on a register file's rail to
the rail's whole 0.096 um height, an even multiple of M4's 0.024 um minimum
width. No option of the generator gave another pad: ``-max_rows 1`` kept the
0.096 um pad with one cut, ``-ongrid M4`` removed every rail via, and the
kit's single-cut via kept the 0.216 x 0.096 um enclosure. The slice's power
grid stage now replaces those 2,334 vias with a via of its own that puts
each of the two cuts on a one-track pad inside the rail, with 11 nm of V4
enclosure. The kit's KLayout deck on the slice's grid:

=================  ===========  ===========
rule               before       after
=================  ===========  ===========
M4.W.3             4,668        0
V4, M4, M5 other   unchanged    unchanged
=================  ===========  ===========

Every rail keeps its six cuts.

Assertions from a random start
------------------------------

At the top, the gate-level runs simulate the slices as RTL behind the top's
reset synchronizers. From a random start, or during a scan shift of the
top's chains, a slice sees random resets and merge credits, and
``credit_in_range`` fired at the first clock edge. Each checking module now
keeps a simulation-only flag that is set by a reset and cleared while
``scan_en`` is high, and its assertions wait for it. The flag sits in a
translate_off region with the assertions, so synthesis reads none of it,
and the rebuilt netlists of both levels were identical to those before the
change. The repeated shift run passed from two random starts and from all
ones.

Sign-off
--------

Both levels were rebuilt from commit ``93b974d`` (slice at 8 threads, top at
7) and signed off with ``--record``, the slice first, then the shift case
of each level with ``--only power,ir``. A clean checkout of commit
``566479d`` (the same RTL and flow) then ran continuous integration, which
rebuilt both levels at 4 threads to the same final netlists and DEF (equal
checksums) and ran the project's own checks. Excerpts:

.. code-block:: text

   signoff run signoff/voqs_slice.toml -j 8 --record
   PASS  slack        72 of 72 items passed
     setup/func/SS 0.025764 ns, balance_s4[0] to u_record_store.g_bank[0].u_bank.u_macro/wdata_in[46]
     hold/func/FF  0.009477 ns
   PASS  power        3 of 3 (49.15 mW, of it 34.61 mW in the register files)
   PASS  ir           drop/VDD 0.21943 % (at most 0.4), 1.54 mV
   PASS  drc          note: the deck ran on 36 of the die's 176 windows
   PASS  coverage     lines 99.672 %, branches 98.813 %
   PASS  mutants      all 26 of 30, control 17 of 20
   SIGNOFF PASS voqs_slice: 28 passed

   signoff run signoff/voqs_top.toml -j 8 --record
   PASS  slack        72 of 72 items passed
     setup/func/SS 0.0021 ns, grant_data[55] to u_grant_ingress.g_lane[1].port_item[23]/D
   PASS  power        total 398.5 mW on the run test=workload
                      note: each voqs_slice counts with the 49.15 mW of its own run
   PASS  ir           drop/VDD 1.5327 % (at most 2), 10.7 mV; drop/VSS 1.3821 %
   PASS  gatesim      24 of 24 items passed (seed1, seed2, seed3, ones)
   PASS  drc          note: the deck ran on 359 of the die's 1794 windows
   PASS  coverage     lines 99.509 %, branches 98.339 %
   PASS  mutants      all 26 of 30, control 20 of 20
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS voqs_top: 29 passed

   signoff run signoff/voqs_slice_shift.toml --only power,ir
   power_mw=22.059, drop 0.051429 % (at most 0.4), 0.36 mV
   signoff run signoff/voqs_top_shift.toml --only power,ir
   power_mw=187.68, drop/VDD 0.693 % (at most 2), 4.85 mV

   continuous integration, clean checkout: 16 passed, 0 failed
   flat: voqs_top func SS PASS setup 11.6 ps, hold 21.9 ps
   flat: voqs_top func FF PASS setup 193.4 ps, hold 7.4 ps
   flat: voqs_top shift SS PASS setup 615.2 ps, hold 13.0 ps
   groups: pass  SS step from group 0 to 1 1263.7 ps, within 1062 to 1438
   groups: pass  SS step from group 1 to 2 1267.7 ps, within 1062 to 1438
   groups: pass  SS step from group 2 to 3 1251.7 ps, within 1062 to 1438
   groups: pass  SS group 0 skew 56.8 ps, at most 120
   groups: FF steps 662.1, 684.5, 682.5 ps (0.53 to 0.55 of the SS target), group 0 skew 40.1 ps
   shift: voqs_top: PASS, 16 chains
   scan-enable: pass  voqs_top: 9948 scan enable pins (202 of them clock gates', 8 slice pins)
   slvt: voqs_slice: PASS SLVT 6.5% of cells; voqs_top: PASS SLVT 10.5% of cells

========================================  ==================  ==================
figure                                    before              after
========================================  ==================  ==================
slice power, workload                     101.6 mW            49.2 mW
of it in the register files               81.3 mW             34.6 mW
slice IR drop, functional (share 0.4%)    0.399%              0.219%
slice power and IR drop, shift            21.7 mW, 0.074%     22.1 mW, 0.051%
slice setup, SS                           +21.5 ps            +25.8 ps
slice hold, FF                            +8.0 ps             +9.5 ps
top power, workload                       835 mW              398.5 mW
top IR drop, functional (share 2.0%)      3.17%               1.53% (10.7 mV)
top DRC, M4.W.3                           3,205               0
top setup, SS                             +5.4 ps             +2.1 ps
top hold, FF                              +7.5 ps             +7.3 ps
top gate-level runs                       stop at first edge  24 of 24 pass
top power and IR drop, shift              184.2 mW, 0.680%    187.7 mW, 0.693%
========================================  ==================  ==================

The top's setup margin is now 2.1 ps, on the path from the top's input
``grant_data[55]`` to its ingress register, under the 465 ps input delay that the top's
constraints give the grant ports; ``make flat``, on both levels' netlists,
reports 11.6 ps as the top's worst functional setup slack at SS. The power and IR figures rest on the register files' typical-only
views and are estimates. The DRC figures come from samples of the windows,
and the slice's own sample of 36 windows did not show the M4.W.3 markers
that the top's sample found before the fix.

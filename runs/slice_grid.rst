Slice: power grid for the 0.4% drop share
=========================================

Commit ``9bcf705``. The first whole sign-off run of the slice failed
its drop limit:

.. code-block:: text

   FAIL ir: drop/VDD 0.92186 % (at most 0.4), 6.45 mV at g_pipeline[1].u_pipeline.u_port_shaper.u_shaper.u_macro
            drop/VSS 0.89543 % (at most 0.4), 6.27 mV at the same place

The drop map showed two causes. Each register file draws its current at the
middle of every M4 rail, and an 8.36 um macro was crossed by only two or
three narrow M5 straps with two cuts a rail. Over the east shaper there were
two VDD straps, and the last VSS strap only clipped the rails' ends (19 vias
were not made). The row ends beside the macro columns, where the register
files' clock buffers sit, were fed along M1 and M2 from one side only.

Three pairs of 0.216 um M5 straps, 2.4 um apart, now sit over each register
file, wide enough for the kit's bar via to M4. The core's M5 pairs are
placed every 2.864 um with an offset that puts a pair near each row end
beside the columns. M6 and the block's supply pins did not change.

==========================  =====================  =====================
figure                      before                 after
==========================  =====================  =====================
drop VDD                    6.45 mV, 0.92%         1.78 mV, 0.254%
drop VSS                    6.27 mV, 0.90%         1.95 mV, 0.278%
unmade M4 to M5 vias        19                     0
global-route overflow       0                      0
router violations           0                      0
setup at sign-off (SS)      +25.3 ps               +22.2 ps
hold at sign-off (FF)       +10.3 ps               +10.1 ps
==========================  =====================  =====================

Power and drop rest on the register files' typical-only views and on the
stated macro power (1.8 mW a 128x64, 1.2 mW a 64x64), so they are estimates.
The slice bench's burst run gave the activity, which is higher than the
slice's share of the block's full rate. DRC and LVS were not run again on
the new GDS.

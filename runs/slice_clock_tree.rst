Slice: where the register files hang on the clock tree
======================================================

Commit ``efe6e1f``. The plan clocks the ten register files about 60 ps ahead
of the slice's flops, so that their 50 ps of hold is covered without delay
buffers. The tree alone had 285 buffers in four levels and a latency of 239
to 244 ps. Five ways of hanging the register files on it were tried, each
read at SS and FF after hold repair.

A register file's clock pin is 25 fF, about the load of a hundred flops, so
any branch that also fed flops was slowed by it and took the flops along.

=====  =============================================  ====================  ============  ========
try    where the register files hang                  ahead at SS           hold buffers  setup
=====  =============================================  ====================  ============  ========
a      straight on the nearest leaf net               -3 to +36 ps          1,763         +1.9 ps
b      a buffer a macro on a level-2 net              18 to 42 ps           689           +14.2 ps
c      a buffer a pin on level-2 nets                 43 to 66 ps           453           (flops spread 46 ps)
d      a branch off the root net                      not kept              not kept      +2.8 ps
e      a branch of their own beside the first buffer  58 to 72 ps           574           +8.6 ps
=====  =============================================  ====================  ============  ========

Try e was kept: a root buffer for each half of the slice, fed from the clock
source net, and one buffer a macro sized to the mean register arrival less
60 ps. The flops arrive within 5.5 ps of each other. On the final layout the
register files are 60 to 81 ps ahead at SS and 25 to 43 ps at FF.

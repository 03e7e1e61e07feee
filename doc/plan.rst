=====================================
VOQ transmit scheduler specification
=====================================

The design
==========

The scheduler decides which of the router's 8,192 virtual output queues sends
next. It takes credit grants from the fabric interface and backlog updates
from the enqueue manager, four of each a cycle, and issues up to four dequeue
commands a cycle to the packet buffer. A queue is dequeued only when it holds
data and credit and the next-eligible time of its destination port has come.
Each command advances that time by the command's bytes times the port's
inverse rate, so no port exceeds its programmed rate.

A queue is numbered by its destination port and traffic class,
``q[12:0] = {port[9:0], tc[2:0]}``. You find its place in the design from the
bits alone:

=============  =============  ==================================================
field          bits           meaning
=============  =============  ==================================================
slice          ``q[12:10]``   slice ``s`` owns ports ``128s`` to ``128s+127``
pipeline       ``q[9]``       one of the slice's two pipelines
local port     ``q[8:3]``     port within the pipeline, 64 a pipeline
class          ``q[2:0]``     traffic class, eight a port
local queue    ``q[8:0]``     queue within the pipeline, 512 a pipeline
=============  =============  ==================================================

The block is built at full size from its first synthesis: eight slices of
two pipelines, 80 SRAM macros and about 320,000 cells. The sizing parameter
``PIPELINES`` (pipelines a slice) is 2, and the RTL stops at elaboration for
any other value. Synthesized (sign-off a4e977d), the block has 377,582
cells, eight slices of 41,763 and a top of 43,478, which is 19% over the estimate of 318,000 cells
(section Budgets). One pipeline a slice would halve the slices, so
``PIPELINES`` stays at 2. What the block shows at its ports and registers
is given in the interface specification, which describes release 2.0.

Levels and units
================

``voqs_slice`` is hardened once and placed eight times. ``voqs_top`` holds the
slices and the logic that they share.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - level
     - unit
     - function
   * - top
     - grant ingress
     - West port registers, a skid buffer of two a lane, steering into the 16
       pipeline FIFOs with a credit counter for each (16 at reset), and the
       spine register that drives the four lanes to every slice.
   * - top
     - backlog ingress
     - The same for backlog updates, on the east edge.
   * - top
     - spine distribution
     - Four grant lanes and four backlog lanes, driven from the spine
       registers to a stage at each column, which drives the column's two
       slices, and the credit returns. The column stage also registers the
       configuration bus, the time base, GRANULARITY, the BIST controls and
       the core reset on their way to the slices.
   * - top
     - dequeue merge
     - A FIFO of eight for each of the 16 pipelines, a round-robin merge by
       slice and then by pipeline, up to four commands a cycle into the
       output skid buffers and east port registers.
   * - top
     - time base
     - A 32-bit count of core cycles, from 0 after a core reset, driven to
       every slice with equal latency.
   * - top
     - register block
     - AHB-Lite slave on ``fab_clk``, a request and acknowledge toggle
       crossing to the core domain, and the configuration bus to the slices.
   * - top
     - test controller
     - Shift clock delay chains, the group clock muxes, scan chain joins, and
       BIST sequencing and status.
   * - top
     - reset synchronizers
     - ``rst_n`` and ``fab_rst_n``, each synchronized into both clock domains.
   * - slice
     - ingress FIFOs
     - A grant FIFO and a backlog FIFO of 16 a pipeline, each taking two
       items and giving up to two a cycle, with a credit returned for every
       freed entry.
   * - slice
     - record store
     - Per-queue records in two 128x64 banks a pipeline, and the arbiter that
       fills the port lane and the record lane.
   * - slice
     - port shaper
     - One 64x64 word a port (inverse rate and next-eligible time), a
       rate-valid flop a port, and the cost multiplier.
   * - slice
     - class mask
     - Eight waiting-class bits a port, the port's active flag and active
       class, and the round-robin class choice.
   * - slice
     - calendar wheel
     - 256 slots, slot heads and tails in one 128x64, queue links in another,
       a 256-bit nonempty bitmap, the slot search and the pop loop.
   * - slice
     - dequeue output
     - An output FIFO of eight a pipeline, the command's merge credits
       (eight at reset), and the output register at the pin.
   * - slice
     - memory BIST
     - One March C- engine for the slice's ten macros, started and read from
       the top.

SRAMs, clock gates, synchronizers, reset synchronizers, clock muxes and delay
chains sit behind wrappers (``voqs_sram_128x64``, ``voqs_sram_64x64``,
``voqs_clock_gate``, ``voqs_sync``, ``voqs_reset_sync``, ``voqs_clock_mux``,
``voqs_delay_chain``). The SRAM wrappers also hold the BIST input muxes.
Every port of both levels is registered next to its pin, and
``ahb_readyout`` and ``ahb_resp`` also pass a gate of the fabric reset after
their registers (section Resets).

Scheduling
==========

Queues and ports
----------------

A queue is ready when its record holds data (``has_data``) and a nonzero
credit balance. Once ready it stays ready until a command for it is issued,
because only a command clears ``has_data`` or lowers the balance.

Each port has an active flag ``active[p]``, an active class ``cls[p]`` and an
eight-bit mask ``mask[p]`` of waiting classes. At most one class of a port is
on the wheel, or in flight to or from it, and that class is ``cls[p]`` with
``active[p]`` set. The port's other ready classes wait in ``mask[p]``, which
never holds ``cls[p]`` while the port is active. A queue is tracked when its
mask bit is set or it is the active class of an active port. Every ready
queue is tracked or has an event in flight that will track it or issue its
command.

When a port is served, its next class is the first set bit of ``mask[p]``
after the class just served, wrapping. The classes of a port therefore share
its rate in turn.

Events and lanes
----------------

A pipeline handles two events a cycle, one on each lane.

The port lane reads and writes a record and the port's shaper word, and
updates the port flops. Its events are:

* ``POP``: a queue taken from the wheel.
* ``GRANT``: a grant from the grant FIFO.
* ``WAKE``: a queue that a backlog update made ready and untracked, with no
  credit change.
* ``CFG``: a rate read or write from the configuration bus (no record).
* ``SCRUB``: the next port of the scrub (no record).
* ``BACKLOG``: a backlog update, when the port lane has nothing else to do.
  It is handled as a grant of zero credit that also sets ``has_data``.

The record lane takes backlog updates only, on the record bank that the port
lane does not use in that cycle. An update sets ``has_data``. If that makes
the queue ready and it is not tracked, the queue goes into a wake FIFO of
eight entries. The arbiter takes no backlog update while the wake FIFO could
overflow. Duplicate wakes are harmless, because a port-lane event checks
readiness and tracking again.

Arbitration
-----------

The port lane takes, in priority order, ``CFG``, ``POP``, ``WAKE``, ``GRANT``,
``BACKLOG`` and ``SCRUB``. ``POP`` and ``GRANT`` alternate when both wait, so
that neither starves. ``SCRUB`` runs only when its timer has expired.

The arbiter looks at the two oldest entries of the grant FIFO and of the
backlog FIFO. It takes the second entry only in the same cycle as the first
or after it, so two requests for one queue are never reordered. It issues a
port-lane event only while the output FIFO has room for every command that
the events in flight could still produce.

Hazards
-------

The record and shaper macros answer a cycle after their address, and a read
of a word that is written in the same cycle returns the old word. Reads and
writes of one record or one port therefore overlap in the pipeline. An event
is not issued while an event in flight (from issue until its write has
reached the macro) has the same queue or, for two port-lane events, the same
port. The second event waits, which costs a few cycles only when one queue or
one port is hit back to back. There is no forwarding.

Port-lane stages
----------------

=====  ==============================================================
stage  work
=====  ==============================================================
A      arbitration register, drives the record and shaper read addresses
B      record and shaper words from the macros
C      decision, first multiplier stage
D      second multiplier stage, new next-eligible time
E      record and shaper writes, port flops, command out, wheel insert
=====  ==============================================================

The record lane uses the same read and write stages on its own bank, so the
two lanes never meet on one bank's port.

Decision rules
--------------

A port-lane event for queue ``q`` of port ``p`` and class ``c`` first applies
its own change to the record. A grant adds its credit, saturating at
2\ :sup:`24` - 1. A backlog update on the port lane sets ``has_data``. A wake
changes nothing.

A ``POP`` (``q`` is ``cls[p]`` of an active port) is decided as follows:

* If ``p`` is eligible, a command for ``q`` is issued. If ``mask[p]`` is not
  empty, the next class leaves the mask, becomes ``cls[p]`` and is inserted at
  the new next-eligible time. Otherwise ``active[p]`` is cleared.
* If ``p`` has no valid rate, ``active[p]`` is cleared and ``c`` is parked in
  ``mask[p]``.
* Otherwise ``q`` is inserted again at the port's next-eligible time.

A ``GRANT``, ``WAKE`` or port-lane ``BACKLOG`` acts only when the record is
ready and ``q`` is not tracked:

* If the port is not active, is eligible and has an empty mask, a command for
  ``q`` is issued at once, without the wheel.
* Else, if the port is not active and has a valid rate, ``q`` becomes the
  active class and is inserted at the later of now and the next-eligible time.
  Any other mask bits stay.
* Else the mask bit of ``c`` is set.

In every other case the event only writes the record.

A ``CFG`` write sets the port's inverse rate and its rate-valid flop from the
written valid bit. If it makes the rate valid and the port is not active but
has waiting classes, the first class of the mask from class 0 becomes active
and is inserted at the later of now and the next-eligible time. A ``CFG`` read
returns ``{rate_valid, 7'b0, R}``. ``CFG`` never writes the next-eligible
time.

A command spends ``budget = min(credit, 2^19 - 1)`` bytes, clears
``has_data``, and carries the low 16 bits of the time base in the cycle of the
decision.

Port shaper
-----------

The shaper word of a port holds its next-eligible time ``NE`` (32 bits, in core
cycles, wrapping at 2\ :sup:`32`) and its inverse rate ``R`` (24 bits, in
1/256 core cycle a byte, so ``R`` = 256 is one byte a cycle). A port is
eligible when its rate-valid flop is set and ``now - NE``, taken as a signed
32-bit number, is not negative. A port without a valid rate is never
eligible.

A command of ``budget`` bytes costs::

    cost = min(ceil(budget * R / 256), 2^30 - 1)   cycles
    NE   = max(now, NE) + cost                     (signed, wrap-aware max)

Rounding up keeps small budgets from costing nothing. Taking the later of
``now`` and ``NE`` keeps a port that has been idle from sending a burst above
its rate. ``R`` = 0 with a valid rate leaves the port unshaped.

Since a command is issued only when ``NE`` is not after ``now``, every stored
``NE`` lies less than 2\ :sup:`30` cycles ahead of the time base. The scrub
keeps it from falling far behind. About every 256 cycles, on a free port-lane
cycle, it reads one port and sets ``NE = now`` if ``now - NE`` is not
negative. It visits every port of a pipeline within about 16,400 cycles, far
within the 2\ :sup:`30` cycles at which the signed compare would alias.

A single port cannot send faster than its own round trip through the
pipeline allows, whatever its rate. Two commands of one port are at least
six cycles apart on the direct path, because the port stays blocked until
its ``NE`` is written. On the wheel path the insert, the search and the walk
add several cycles to that. A port shaped to a cost below that runs under its programmed rate
and never above it. The block's throughput comes from many ports at once.

A slot begins up to 2\ :sup:`G` - 1 cycles before the times that it holds, so
a queue can be popped before its ``NE``. It is then found not eligible and
inserted again into the served slot, which costs port-lane events until its
time comes. Rounding the slot up would avoid this, but it delays every command
by up to a slot, which a fast port cannot make up, so the slot is not
rounded.

Calendar wheel
--------------

The wheel has 256 slots. The granularity ``G`` (0 to 15) makes a slot
2\ :sup:`G` cycles wide, so the slot number of time ``t`` is ``SN(t) = t >> G``
and its index is ``SN(t)[7:0]``. The current slot is ``C = SN(now)[7:0]``. The
served slot ``P`` is the slot being served. ``P`` never passes ``C``, and the
lag is ``C - P`` modulo 256.

An insert of queue ``q`` at time ``t`` is placed by its distance from the
served slot, ``d + lag`` with ``d = SN(t) - SN(now)`` as a signed 32-bit
number:

=====================  ================================================
``d + lag``            slot
=====================  ================================================
0 or less              ``P`` (the time is at or before the served slot)
255 or more            ``P + 255`` (beyond the horizon)
otherwise              ``SN(t)[7:0]``
=====================  ================================================

A queue beyond the horizon is checked again at its pop, where the full 32-bit
time decides. The wheel takes one insert a cycle and never refuses one.

An insert reads the heads and tails word, writes the slot's head (if the
slot's bitmap bit is clear) and its tail, writes the link of the old tail (if
the bit was set), and sets the bitmap bit. Emptiness is judged by the bitmap,
never by the stored word. The wheel handles back-to-back inserts to one heads
and tails word itself.

The slot search has two registered stages over the bitmap and finds the first
nonempty slot from ``P`` up to ``C``. If there is none, ``P`` moves to ``C``.
If it finds slot ``S``, ``P`` moves to ``S`` and the walk starts. The walk
reads the heads and tails word of ``S``, takes the head and tail into
registers and clears bit ``S`` of the bitmap. The list is then detached. A
later insert into ``S`` starts a new list, which the search finds after this
walk, because ``S`` is still at or before ``C``. The walk emits the head, and
while the emitted queue is not the tail it reads that queue's link and emits
the next one in the following cycle.

The pop loop (link read, compare with the tail, next-address mux back into the
link read address) closes in one cycle. An insert's read of the heads and
tails word goes ahead of a walk start. A low ``pop_ready`` from the pipeline
holds the loop. During a BIST request the wheel starts no walk but still
takes inserts.

Memories
========

The macros are the kit's ``fakeregfile_128x64`` (8.36 x 33.6 um) and
``fakeregfile_64x64`` (8.36 x 28.0 um). They have separate read and write
clocks, addresses and enables, a 64-bit write mask and all pins on one long
edge in M4. Read data follows the read clock by 218 ps, and every input has
50 ps of setup and hold. The kit gives a typical view only, so sign-off
derates them by 10%, and every figure here that rests on them is an estimate.
The project writes its own simulation models, because the kit's has the wrong
ports.

.. list-table::
   :header-rows: 1
   :widths: 26 12 8 54

   * - function, a pipeline
     - macro
     - count
     - organisation
   * - per-queue records
     - 128x64
     - 2
     - bank ``q[3] ^ q[0]`` (``lport[0] ^ tc[0]``), word ``q[8:2]``, half
       ``q[1]``, written through the mask
   * - port shaper
     - 64x64
     - 1
     - word ``lport``
   * - wheel heads and tails
     - 128x64
     - 1
     - word ``slot[7:1]``, half ``slot[0]``
   * - queue links
     - 128x64
     - 1
     - word ``q[8:2]``, 16-bit quarter ``q[1:0]``

That is five macros a pipeline, ten a slice and 80 in all. The bank select
alternates from port to port, so a burst to one class on consecutive ports
uses both banks.

==============  =========  =====================================================
word            bits       field
==============  =========  =====================================================
record          [23:0]     credit balance in bytes
record          [24]       ``has_data``
record          [31:25]    zero
shaper          [31:0]     next-eligible time ``NE``
shaper          [55:32]    inverse rate ``R``
shaper          [63:56]    zero
heads, tails    [8:0]      head queue of the slot (in each 32-bit half)
heads, tails    [24:16]    tail queue of the slot
link            [8:0]      next queue (in each 16-bit quarter)
==============  =========  =====================================================

Access budget
-------------

Each macro gives one read and one write a cycle. The table sets what each
pipeline asks of them in the worst cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - macro
     - reads a cycle
     - writes a cycle
   * - record bank
     - one, from the lane that owns the bank this cycle
     - one, from the same lane at stage E
   * - port shaper
     - one, port lane
     - one, port lane
   * - heads and tails
     - one, an insert or else a walk start
     - one, an insert
   * - links
     - one, the pop loop
     - one, an insert into a nonempty slot

At full rate a pipeline carries a quarter of the block's traffic, that is
0.25 grants, 0.25 backlog updates and 0.25 commands a cycle. The port lane
then sees about 0.25 pops, 0.25 grants, at most 0.25 wakes and a scrub every
256 cycles, about 0.76 of its one event a cycle. The record lane sees at most
0.25 of its one. A grant burst to one pipeline needs one port-lane event and
one command a cycle, which the direct path gives, while backlog updates take
the record lane on the other bank. Every event inserts at most once, so the
wheel sees at most one insert a cycle.

Latency
=======

The specification's limit for a grant to an idle, backlogged queue on an
eligible port is 18 cycles without contention, counted from its acceptance
at the ``grant_*`` pins to the first ``clk`` edge at which the packet buffer
can take the command. The grant takes the direct path. Each segment below
ends in one register stage, and the table counts to the edge that raises
``deq_valid``, one cycle earlier. The lanes reach each column's stage in one
cycle and the slices in the next, so the figure is the same for every slice.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - segment
     - cycles
   * - west port register (acceptance edge)
     - 0
   * - skid buffer and steering, spine register
     - 1
   * - spine lane, column stage register
     - 1
   * - column lane, slice input register
     - 1
   * - slice grant FIFO
     - 1
   * - stage A, arbitration
     - 1
   * - stage B, record and shaper read
     - 1
   * - stage C, decision and first multiplier stage
     - 1
   * - stage D, second multiplier stage
     - 1
   * - stage E, writes and command
     - 1
   * - output FIFO
     - 1
   * - slice output register
     - 1
   * - merge FIFO
     - 1
   * - merge
     - 1
   * - output skid buffer and east port register
     - 1
   * - total, against 18
     - 14

The top bench measures 15 cycles on every slice, counted to the edge at
which the packet buffer can take the command. The column stage is needed
because without it the lanes from the spine registers to the far column used
more than the share of the cycle outside a slice (in the layout of sign-off
58e51ae the latest slice input arrived 527.4 ps after the slice's clock at
SS, against 510.6 ps). The stage delays the core reset, the time base and
the BIST controls at the slices by one cycle as well, so the slices see the
time base start from 0 as they leave reset, and BIST holds the ports low one
cycle longer.

Clocks, resets and modes
========================

==============  ========  ============================================  ================
clock           source    period                                        domain
==============  ========  ============================================  ================
``clk``         pin       0.851 ns (1.175 GHz) at SS, 0.63 V, 100 C     core, every slice
``fab_clk``     pin       2.5 ns (400 MHz), asynchronous to ``clk``     AHB slave and its side of the crossing
``scan_clk``    test pin  5.0 ns (200 MHz)                              every register in shift
==============  ========  ============================================  ================

Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode, with 5%
OCV. Setup is signed off at SS and hold at SS and FF.

==========  =============  ===========  ====================================================
mode        ``test_mode``  ``scan_en``  timed clocks
==========  =============  ===========  ====================================================
func        0              0            ``clk``, ``fab_clk``
shift       1              1            ``scan_clk`` through its four group delays
capture     1              0            ``clk`` (at-speed launch and capture), ``fab_clk``
bist        0              0            ``clk``, ``fab_clk``, with the wrappers' BIST select set
==========  =============  ===========  ====================================================

Resets
------

Each reset pin goes through a two-flop synchronizer in each clock domain.
Both assertion and release are synchronized, and every synchronous reset in a
domain is taken from the last flop of that domain's synchronizer. This keeps
an asynchronous assertion from catching a configuration write half captured.
Registers are reset synchronously, because the kit's scan flops have no
asynchronous reset.

The core reset comes from ``rst_n`` through the synchronizer in ``clk``. The
crossing's core side is reset by the core reset or the synchronized fabric
reset, and its fabric side by the fabric reset or the synchronized core reset.
Either reset therefore leaves the crossing idle.

Each reset pin must stay low for at least 10 ns, four cycles of the slower
clock. One cycle makes sure that the ``fab_clk`` synchronizer's first flop
samples the pin low, two carry it through the synchronizer, and one more
keeps both sides of the crossing in reset together for a full ``fab_clk``
cycle. In ``clk`` the same 10 ns is almost twelve cycles. The cycles around a
reset edge in which transfers are still taken are given in the interface
specification, section Resets.

After the core reset is released, each pipeline sweeps its five macros in 128
cycles, writing zeros to every word of the records, wheel and links and the
time base into each port's ``NE`` (with ``R`` = 0), and clears the port flops, the rate-valid
flops and the wheel bitmap, with ``P = C``. The ready outputs stay low in
reset and through the sweep. The rates must then be written again.

The AHB slave's ready output is the exception, and it is high while the
fabric reset is asserted. The AMBA 5 AHB Protocol Specification (chapter
Clock and reset, section Reset) requires every slave to drive HREADYOUT
high during reset, and a bus whose HREADY comes from this slave would
otherwise stall until the block left reset.
With S the fabric reset at the last stage of its synchronizer in
``fab_clk``::

    ahb_readyout = slave's ready register OR (fab_rst_n pin low AND S asserted)
    ahb_resp     = slave's response register AND S released

The slave's registers are reset from S alone, so they hold ``ahb_readyout``
low from the first edge after S is asserted until after S is released. The
pin's own term ends the high level at the pin's rise, while S still holds
the registers in reset, so the output falls with the rise, the register
takes over once the slave is out of reset, and no address phase is sampled
and then dropped. The response is gated by S because an illegal access
sampled at the edge at which S is asserted sets the registers to the first
cycle of an ERROR one edge before they are reset. With ``ahb_readyout``
forced high, the master would see the second cycle of an ERROR alone. In
the RTL, ``voqs_register_block`` takes the raw pin as ``fab_rst_pin_n``
beside the synchronized ``fab_rst_n``. The interface specification,
section Fabric reset at the AHB port, gives the behaviour edge by edge, and
the integration notes require ``fab_rst_n`` to be the bus's HRESETn, so
that the masters are in reset whenever the block's fabric side is.

The constraints bound the reset pins only into the synchronizers' first
stages. The pin's path to ``ahb_readyout`` has a bound of its own in
``fab_clk``, inside the AHB budgets and with hold, and two shift cycles in
shift. The integration notes, section Port timing, derive them.

STATUS reaches the fabric side through a synchronizer that has no reset.
It samples only core levels, which the core reset clears at their source,
so a fabric reset leaves STATUS as it was, and the first access after a
fabric reset reads the core's status. The crossing's acknowledge
synchronizer is the only other fabric-side register that follows the core.
The fabric reset clears it together with the core side's toggle, so both
restart at 0.

Memory BIST is started over AHB. The ports are held not ready, the pipelines
and the merge drain, and then every slice runs March C- on its ten macros,
ending with the sweep. The time base runs on through the BIST. The sweep
writes the time base into every ``NE`` because a zero, after a time base that
had run past 2\ :sup:`31`, would read as a future time that the scrub never
lowers.

Floorplan
=========

Slice outline
-------------

The slice core is sized from its cell count at 63% utilization, with macros
counted as placed area, and has the portrait shape 1:1.5::

    A_core = (N * a + A_macro) / U
    W_core = sqrt(A_core / 1.5)        rounded to a whole um
    H_core = A_core / W_core
    outline = core + 2 um on each side

``N`` is 36,000 cells, the plan's estimate until the first synthesis gives the
count. ``a`` is the mean cell area, taken as 0.127 um\ :sup:`2`, which is about
one scan flop (0.36 um\ :sup:`2`) in five cells and small gates (0.05 to 0.1
um\ :sup:`2`) for the rest.
``A_macro`` is eight 128x64 and two 64x64 macros, 2,715 um\ :sup:`2`, and
``U`` is 0.63. That gives 11,570 um\ :sup:`2`, a core of 87 x 133 um and an
outline of 91 x 137 um (1:1.51).

The built slice has 41,763 synthesized cells (sign-off e9aad92, with its
clock gates), and its clock tree and hold buffers come after the placement
that the formula sizes. Its outline is therefore 101.52 x 152.28 um, which
puts the core at 62.7% when placed and 64.8% in the final layout, spare
cells included (section Spare cells).

Each pipeline has two macro columns with its logic between them. The outer
column, against the slice's side edge, holds the two record banks and the
shaper (95.2 um). The inner column holds heads and tails and the links
(67.2 um), next to the pop logic. The four columns take 33.4 um of the 87 um
core width. All macro pins face the pipeline's logic, so the west pipeline's
outer column is placed MY. Macros are only R0, MX, MY or R180, which keeps
their pins on a vertical edge. The columns stand against the edge opposite
the ports, which leaves a band about 38 um deep along the port edge for the
ingress FIFOs, the dequeue outputs, configuration and BIST.

The slice has 508 pins. They lie within the middle 56 um of the port edge
(22.76 um to 78.76 um from the west side of the built slice), one pin every
0.11 um, on M3 and M5.
The reason is given with the keep-out below.

Top outline
-----------

Slices stand in two rows of four about a horizontal spine. The bottom row is
placed R0 and the top row MX, so every slice's port edge faces the spine::

    W_top = 2 * margin + 4 * W_slice + 3 * channel = 16 + 364 + 30 = 410 um
    H_top = 2 * margin + 2 * H_slice + H_spine      = 16 + 274 + 60 = 350 um

with 8 um margins, 10 um channels (the specification's limit is 12 um) and
the 60 um spine derived below. The outline is 1.17:1. The top's own 30,000
cells, the plan's estimate, need about 6,050 um\ :sup:`2` at 63% (3,810
um\ :sup:`2` of cells), and the spine outside the keep-out and its bands has
about 21,200 um\ :sup:`2`. The top's size is therefore set by the slices and the
spine, not by its own cells.

With the built slice (101.52 x 152.28 um) the top's outline is 452.08 x
380.56 um (1.188:1), with 9.94 um channels. The table gives the places of the
built top, in um, which ``make check`` reports.

===========================  ============================================
item                         place
===========================  ============================================
bottom row, slices 0 to 3    y 8.10 to 160.38, R0
spine                        y 160.38 to 220.05
top row, slices 4 to 7       y 220.05 to 372.33, MX
column k (slices k, k+4)     x 8.064 + 111.456k to 109.584 + 111.456k
keep-out                     x 94.552 to 134.552, y 170.215 to 210.215
===========================  ============================================

The grant ingress sits at the west end of the spine and the backlog ingress
and the merge at its east end, next to their pins. The register block, the
time base and the test controller sit in the spine below the channel between
columns 1 and 2, and the AHB pins are on the north edge above column 1,
west of that channel.
Each column's stage stands in a region of 56 x 24 um in the middle of the
spine, under the middle 56 um of its slices' port edges, where their pins
are.
Each chain's ``scan_in`` and ``scan_out`` pins are on the north edge above its
slice's column, which keeps the at-speed path from the pin to the slice
within one period.

Keep-out
--------

The keep-out (40 x 40 um, for the die's process monitor) is centred on the
channel between columns 0 and 1 and on the spine. It is a placement blockage
and a routing blockage on M1 to M7. The placement blockage reaches 2 um
further on both sides, so the router has room to turn the lanes round the
corners. Along x it faces the outer 15 um of
column 0 (x 94.6 to 109.6) and of column 1 (x 119.5 to 134.6). Every slice
is the same block, so all keep their pins in the middle 56 um of the port
edge, which leaves 7.7 um between the keep-out and the nearest pin.

Spine height
------------

The slices route M1 to M6 above and below the spine, and M8 and M9 carry
power, so every horizontal signal that passes the keep-out runs on M2, M4 or
M6 in one of the two bands beside it. The signals that pass it are:

==============================================================  ========
signals                                                         count
==============================================================  ========
grant lanes, east to columns 1 to 3 (4 x 33)                    132
backlog lanes, west to column 0 (4 x 33)                        132
dequeue lanes of column 0, east to the merge (4 x 49)           196
credits (grant of columns 1 to 3, backlog and dequeue of 0)     36
time base, configuration and BIST for column 0, about           64
total, about                                                    560
==============================================================  ========

A band of height ``b`` holds ``b * (1/0.036 + 1/0.048 + 1/0.064)`` = 64.2
tracks an um on M2, M4 and M6. At 50% use, 560 signals need two bands of at
least 8.7 um. Bands of 10 um give 1,280 tracks and 44% use (46% if M2
followpins take one M2 track in 7.5), so::

    H_spine = keep-out 40 um + 2 * 10 um = 60 um

No standard cells are placed in the two bands over the keep-out's width. A
lane from a port register to the far column is about 370 um long and is timed
as one cycle.

Clocking
========

``clk`` enters at the north edge near the centre. Each of the four shift
groups has a clock mux in the test controller that gives ``clk`` in every mode
but shift, so in function the four group clocks are one balanced tree. Group
``k`` is column ``k`` (slices ``k`` and ``k+4``), and the top's own registers
join group 0. ``fab_clk`` has its own mux, which gives group 0's shift clock
in shift.

The macros are clocked about 60 ps ahead of the slice's flops. A macro input
needs 50 ps of hold, 55 ps derated, plus 8 ps of uncertainty. With the macro
clock 60 ps early, a flop's clock-to-output delay covers that without delay
buffers. The 60 ps comes out of the flop-to-macro setup paths and is added to
the macro-to-flop paths that carry the 218 ps read delay. The pop loop runs
from macro to macro and is not affected.

Clock gating
------------

Clocks are gated wherever a bank of registers or a macro port loads under an
enable. Every gate is a ``voqs_clock_gate`` (the kit's latch-based ICG), and
``scan_en`` on its test enable opens it, so that shift sees a free-running
clock. A gate's enable must be high in every cycle in which anything behind
it changes, including a synchronous reset, a clear or a sweep. It is sampled
earlier than a flop's data, because the gate sits ahead of its branch of the
tree, so enables are built from registers through a few gates. Where the
exact enable settles too late, the gate opens on an earlier superset of it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - bank
     - gates
     - the gate opens on
   * - each macro's read and write clock (SRAM wrappers)
     - 20 a slice
     - the port's enable. The wheel's heads read on a placement or a finished
       search, and the links on every step of a walk, each a superset of the
       macro's own read enable. In BIST, the BIST enables.
   * - ingress FIFO entries
     - 16 a FIFO
     - the first push, at either of the two tail entries
   * - output, wake and pop FIFO entries
     - one an entry
     - an item held (every entry shifts on a pop), a push into an empty FIFO
       for the head, and a push into the last free entry for the tail
   * - class mask, one row a port
     - 64 a pipeline
     - the row's update, the reset or the sweep's clear
   * - top: merge input registers, lane FIFO entries, skid and output
       registers
     - 156
     - the lane's valid and write slot, or the skid's fill
   * - top: ingress port, skid and spine registers
     - 32
     - the port's ready and the skid's fill, and the spine register's head
       valid
   * - top: spine column stages
     - 32
     - the lane's valid from the spine register
   * - top: configuration column stages
     - 4
     - either slice's request strobe, and the reset
   * - top: register block, crossing and AHB slave data registers
     - 14
     - the request or answer that loads them, and each reset

The layout flow takes the macros' gates off the register tree, sizes each
gate and its buffer to bring the macro clock 60 ps ahead of the flops, and
places the gates at the macro's clock pins. The other gates are left to the
tree builder, which balances the branches behind them.

Shift clock groups
------------------

In shift, ``scan_clk`` reaches the four groups through delay chains of 0,
1.25, 2.5 and 3.75 ns, set at SS. A chain step is 19, 19 and 18 HB4xp67
cells. With the late derate a cell takes about 88 ps at SS in RVT and 65 ps
in LVT, so the clock tree stage sets each cell's flavour to bring every step
to 1.25 ns. At FF a cell takes about half its SS delay, so a step is about
half as long, and the project's script reports it beside the SS figure.
The specification's limits are a step of 1.25 ns within 15% at SS and at
most 120 ps of skew inside a group.

Scan chains cross only from a later group into an earlier one. A crossing from
group ``g`` to group 0 has ``g`` steps of hold margin, at least 1.25 ns at SS
and 0.63 ns at FF, and ``5.0 - 1.25g`` ns of setup, at least 1.25 ns at SS.
No chain needs a lockup latch. The muxes have no glitch protection of their
own, and rely on the ``scan_en`` rule in section Test.

Power grid
==========

=======  ==============================================================  =================================
level    grid                                                            supply pins or sources
=======  ==============================================================  =================================
slice    M1 and M2 followpins, M5 straps (also over the macros, to       M6 straps are the block pins
         their M4 rails), M6 straps
top      M1 and M2 followpins and M5 and M6 straps in the spine, M7      one bump array at 50 um pitch,
         over the whole die landing on the slices' M6, cut at the        VDD and VSS in a checkerboard,
         keep-out, and a wide M8 and M9 mesh over all of it              over the keep-out too, with a
                                                                         source point over each bump pad
=======  ==============================================================  =================================

The specification's limit is a static drop of 3% a rail at 1.25 times the
power of full-rate traffic, and again at 1.25 times random-fill shift power. A
static drop scales with the current, so this is::

    3% / 1.25 = 2.4%  at the power that the workload measures

The drops of the two levels add along the path from a bump to a cell. The
top carries the whole block's current from the bumps through M9, M8 and M7,
while a slice's grid feeds each cell from M6 pins a few microns away. The
split is therefore 2.0% (12.6 mV) for the top and 0.4% (2.5 mV) for the slice,
and both levels are signed off at measured power against these limits in the
functional and the shift case.

The functional power is estimated at about 225 mW: 134 mW for the macros at
the specification's 1.8 mW a 128x64 and 1.2 mW a 64x64, and about 91 mW for
the cells. The measured figures follow below. Over
0.14 mm\ :sup:`2` that is 1.6 W/mm\ :sup:`2`. In the checkerboard each VDD bump
feeds about 5,000 um\ :sup:`2`, or about 12.5 mA. A slice draws about 27 mW
(43 mA). In the shift case the macros' enables come from scan flops and
toggle at random, so each macro is taken at an access every shift cycle, its
full-rate power scaled by 200/1,175: 0.306 mW a 128x64 and 0.204 mW a 64x64.

Note that sign-off adds these figures to the register files' own Liberty
power, which charges each macro about 6.3 mW of clock power at 1.175 GHz
when its clocks run free. With every macro clock gated by its port's enable
(section Clock gating), the measured slice draws 49.9 mW on the workload: 17.8
mW of the register files' Liberty power, 16.8 mW of the specification's macro
figures and 15.3 mW in the cells (sign-off e9aad92). The top draws
421.2 mW with the eight slices (sign-off a4e977d). Each level's functional
case averages over its bench's full-rate workload window, which the bench
marks with the figures ``workload_start_ns`` and ``workload_end_ns``
(3,000 cycles at the top, 4,000 in the slice). These figures are estimates,
since the register files' views are typical only.

Test
====

Every register is a scan flop, and clock gates take ``scan_en`` on their test
enable. Each slice has two chains, so the top has 16, each a slice chain
followed by a segment of top registers (group 0), from ``scan_in[k]`` to
``scan_out[k]``. The tester changes ``scan_en`` only after ``scan_clk`` and
``clk`` have both been low for at least 10 ns, so that the last pulse of a
delayed group has ended before its mux switches. The full protocol is in the
interface specification, section Test. The chains are stitched in the layout flow, so the RTL ties
``scan_out`` low. The project's script measures the group arrivals at SS and
FF against the limits above. A scan shift simulation runs through every
chain.

Memory BIST runs March C- at the core clock on all ten macros of every slice
at once, started and read over AHB, and must pass in simulation on the final
netlist. The element sequence and the register protocol are in the interface
specification, section Memory BIST.

Spare cells
===========

Both levels carry clusters of spare cells, so that the design can be
changed in metal alone. Every cluster holds the same mix of RVT cells, the
flavour of most of the design's cells:

===========================  ========================  =====
kind (name in the instance)  kit cell                  count
===========================  ========================  =====
``inv_x2``                   ``INVx2_ASAP7_75t_R``     2
``inv_x4``                   ``INVx4_ASAP7_75t_R``     1
``buf_x2``                   ``BUFx2_ASAP7_75t_R``     1
``buf_x4``                   ``BUFx4_ASAP7_75t_R``     1
``nand2``                    ``NAND2x1_ASAP7_75t_R``   2
``nor2``                     ``NOR2x1_ASAP7_75t_R``    2
``and2``                     ``AND2x2_ASAP7_75t_R``    1
``or2``                      ``OR2x2_ASAP7_75t_R``     1
``xor2``                     ``XOR2x1_ASAP7_75t_R``    1
``ao22``                     ``AO22x1_ASAP7_75t_R``    2
``oa22``                     ``OA22x2_ASAP7_75t_R``    1
``aoi22``                    ``AOI22x1_ASAP7_75t_R``   1
``oai22``                    ``OAI22x1_ASAP7_75t_R``   1
``sdfh``                     ``SDFHx1_ASAP7_75t_R``    2
``tiehi``                    ``TIEHIx1_ASAP7_75t_R``   1
``tielo``                    ``TIELOx1_ASAP7_75t_R``   1
===========================  ========================  =====

The kit has no 2:1 mux, so you build one from an AO22 and the second small
inverter on its select. The flops are the design's own scan flop, without
an asynchronous reset. Two further ``TIELOx1`` cells in each cluster hold
every spare input low, one for the gates and one for the flops (clock, scan
enable, scan input and data). Every spare output is open. A cluster is 21
spares and these two tie cells.

Every name starts with ``spare_``, followed by the cluster and the kind, as
in ``spare_c07_nand2_1``. The holding ties are ``spare_cNN_tieoff_0`` and
``_1`` on the nets ``spare_cNN_low_gate`` and ``spare_cNN_low_flop``. The
layout flow places the clusters after global placement and before
legalization, so they are ordinary placed cells on the rails, in the
extracted parasitics and in the power and IR analysis. The spare gates,
their tie cells and the tie nets are dont_touch, which keeps them through
every later repair, the clock tree, the routed repair and fill. The spare
flops are left free, because the tree builder stops on a dont_touch flop.
Every script that walks the flops by cell type passes over the prefix.

The cluster centres lie on a grid over the rows. Each span of rows gets
columns at most 25 um apart, and the rows of the grid are spread evenly
over the rows' height. Every place in a span is then within half a column
pitch across and half a row pitch up or down of a centre. Legalization
spreads a cluster's 23 cells a few um about its centre, so the guaranteed
distance leaves 5 um for that. Distance is taken between cell centres, as
the sum of its x and y parts.

=================================  =======================  ==========================
figure                             slice                    top
=================================  =======================  ==========================
where                              whole core, between and  spine rows, on both sides
                                   above the macro columns  of the keep-out
grid                               4 columns by 6 rows      4 columns west and 13 east
                                                            of the keep-out, 2 rows
clusters                           24                       34
column pitch                       24.8 um                  21.6 um west, 23.8 um east
row pitch                          25.0 um                  29.8 um
farthest place from a centre       24.9 um                  26.8 um
guaranteed distance to each kind   30 um                    30 um
farthest cell, measured            26.1 um                  27.5 um
spares and their tie cells         504 and 48               714 and 68, and 16 beside
                                                            the revision ties
share of the other standard cells  1.17% of 47,234          1.27% of 63,028
=================================  =======================  ==========================

The measured figures of the slice come from ``make spares`` in the ``make
signoff`` run of e9aad92, and the top's from the same check in the ``make
signoff`` run of release 2.0. The slice keeps its outline. The spares add 0.43 points of utilization
where they are placed (62.25% to 62.68%). The target check reads 62.7% on
the stitched placement and 64.8% on the final layout, against 62.4% and
64.2% without spares, so the slice stays near the specification's 63%.

The top's register block holds the REVISION register, whose 16 bits each
come from a kept tie cell (``u_register_block.u_revision.g_bit[N].u_tie.g_high.u_cell``
for a 1, ``g_low`` for a 0).
The spare step finds those tie cells by name and kind, sets them and their
nets dont_touch, so that no repair removes, merges or copies them, and
places beside each a spare tie of the other value (``spare_revN_tielo`` or
``spare_revN_tiehi``). A metal change can then flip a bit by moving its
load onto that spare, or swap the ties of two bits of opposite value. Each
revision tie must have its opposite within 5 um. REVISION reads 0x00000200,
base-layer revision 2 and metal revision 0 (the interface specification,
section Registers).

``make spares`` lists every spare by cluster and kind from the final
database and fails on a missing kind, an input that no tie cell drives, a
connected output, a spare gate that has lost dont_touch, or a standard cell
farther than the guaranteed distance from a spare of any kind. It also
fails when a revision tie has no opposite within its 5 um.

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 56

   * - level
     - cells (estimate)
     - synthesized
     - of which (estimate)
   * - slice
     - 36,000
     - 41,763
     - two pipelines of about 13,000, 6,000 shared, about 4,000 of hold and
       timing repair
   * - top
     - 30,000
     - 43,478
     - ingress 4,000, spine 5,000, merge 10,000, register block and time
       base 6,000, test and reset 2,000, tree and repair 3,000, and the
       column stages (about 1,400 flops and gates)

The synthesized counts are read by the whole sign-off of each level, the
slice's in the ``make signoff`` run of e9aad92 and the top's in that of
release 2.0. Tree and repair cells come after synthesis and are not in
them.

Slice ports are registered on both sides, so each side of a slice boundary
gets 40% of the period (340 ps) and the wire between them 20%. The slice is
therefore constrained with 511 ps (60%) of input and output delay, counted
from its mean register clock arrival, in every mode (3.0 ns of the 5 ns
shift period). The top's flat timing reports the split at the slice pins:
the latest arrival at a slice input must lie within the 511 ps that the
slice assumes, and the latest arrival at a slice output within the slice's
340 ps. The test pins ``scan_en`` and ``test_mode`` change only while every
clock is stopped low, and the sign-off modes hold them by case analysis.
The layout constraints give them an input delay at the core clock's mean
arrival and no share of the period, so that synthesis and repair time the
scan paths. Their paths into ``fab_clk`` registers get a whole fabric
period instead of the crossing bound of one core period, which the mean
arrival would use up, and the group clock muxes, whose select is
``test_mode`` AND ``scan_en``, get no inferred clock gating check, because
the select changes only while the clocks are stopped. The top bench
asserts that neither pin changes while a clock is high or has had an edge
in the last 10 ns. The pop loop has 851 - 240 (derated read) - 55 (setup) -
25 (uncertainty) = 531 ps for the tail compare, the address mux and the wire.
SLVT cells are at most 25% of every level.

Sign-off
========

The levels are ``voqs_top`` and ``voqs_slice``, with the specification's
limits in ``signoff/voqs_top.limits.toml`` and ``signoff/voqs_slice.limits.toml``.
The modes are ``func``, ``shift``, ``capture`` and ``bist``. The benches
print these figures:

==============================  ========  ========================================================
figure                          limit     measured by
==============================  ========  ========================================================
``dequeues_per_kcycle``         >= 3800   top bench, sustained full-rate workload
``grant_latency_cycles``        <= 18     top bench, worst idle-grant latency over all slices
``burst_drain_pct``             >= 95     slice bench, commands in a grant burst as a share of two
                                          a cycle
==============================  ========  ========================================================

``make signoff`` builds both levels from the sources, slice first, and
signs off each with its shift case of power and IR drop and the project's
checks. The top's configuration limits the reset crossing to the four
synchronizers' first stages, and its shift mode gives ``fab_rst_n`` the
tester's input time, which the pin's multicycle path to ``ahb_readyout``
rests on. That path has no crossing entry, because it ends at a port where
no register captures it, and the constraints bound it (section Resets).

RTL freeze
==========

The RTL was frozen at commit ``93b974d``, with every file under ``rtl/``
and the file lists of the design descriptions under ``designs/``. At that
commit both levels were built from synthesis to GDS and passed a whole
sign-off in every mode (record Clock gating, the slice's grid vias and the
second whole sign-off). A later change to the RTL needs a reason from a
report, a review or a failing test, and its commit message names that
reason. Changes to the testbench, the constraints and the
layout flow are not held by the freeze.

=======================
Interface specification
=======================

The scheduler takes credit grants and backlog updates and gives dequeue
commands, four lanes of each, on the core clock ``clk`` (1.175 GHz). Its
registers are reached over AHB-Lite on the fabric clock ``fab_clk``
(400 MHz), which is asynchronous to ``clk``. Either clock may run slower
than rated, at any phase, as long as ``clk`` is no slower than ``fab_clk``.
The test pins carry scan and select the test modes. This document gives what
you see at the ports of ``voqs_top`` and of ``voqs_slice``, and it is meant
to be complete enough to verify the block from. Queue numbers follow the
specification, section The design: ``q[12:0] = {port[9:0], tc[2:0]}``.

This specification describes release 2.0, whose REVISION reads 0x00000200.

Top-level ports
===============

Lane ``k`` (0 to 3) of a 32-bit bus is bits ``32k+31`` to ``32k``, and of the
48-bit dequeue bus bits ``48k+47`` to ``48k``.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.851 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``grant_valid``
     - in
     - 4
     - ``clk``
     - a grant on lane k
   * - ``grant_data``
     - in
     - 128
     - ``clk``
     - four grants
   * - ``grant_ready``
     - out
     - 4
     - ``clk``
     - lane k can take a grant
   * - ``backlog_valid``
     - in
     - 4
     - ``clk``
     - a backlog update on lane k
   * - ``backlog_data``
     - in
     - 128
     - ``clk``
     - four backlog updates
   * - ``backlog_ready``
     - out
     - 4
     - ``clk``
     - lane k can take a backlog update
   * - ``deq_valid``
     - out
     - 4
     - ``clk``
     - a dequeue command on lane k
   * - ``deq_data``
     - out
     - 192
     - ``clk``
     - four dequeue commands
   * - ``deq_ready``
     - in
     - 4
     - ``clk``
     - the packet buffer takes the command on lane k
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 2.5 ns
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ahb_sel``
     - in
     - 1
     - ``fab_clk``
     - HSEL
   * - ``ahb_addr``
     - in
     - 16
     - ``fab_clk``
     - HADDR, byte address
   * - ``ahb_write``
     - in
     - 1
     - ``fab_clk``
     - HWRITE
   * - ``ahb_trans``
     - in
     - 2
     - ``fab_clk``
     - HTRANS
   * - ``ahb_size``
     - in
     - 3
     - ``fab_clk``
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - ``fab_clk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``fab_clk``
     - HREADY, the previous transfer has ended
   * - ``ahb_readyout``
     - out
     - 1
     - ``fab_clk``
     - HREADYOUT
   * - ``ahb_resp``
     - out
     - 1
     - ``fab_clk``
     - HRESP, 0 OKAY and 1 ERROR
   * - ``ahb_rdata``
     - out
     - 32
     - ``fab_clk``
     - HRDATA
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 5.0 ns
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - see Test
     - 1 in shift
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - scan chain outputs

Every ready output and every output of the streaming ports is driven by a
register. ``ahb_readyout`` and ``ahb_resp`` are the AHB slave's registers
gated by the fabric reset (section Resets).

Item formats
============

============  ==========  ==========================================================
item          bits        field
============  ==========  ==========================================================
grant         [31:19]     queue ``q``
grant         [18:0]      credit in bytes (0 is legal and changes nothing)
backlog       [31:19]     queue ``q``
backlog       [18:0]      reserved, ignored
dequeue       [47:35]     queue ``q``
dequeue       [34:16]     byte budget, 1 to 2\ :sup:`19` - 1
dequeue       [15:0]      timestamp, the low 16 bits of the time base at the decision
============  ==========  ==========================================================

A backlog update means that the queue holds data. The enqueue manager sends
one when a queue gets data, and again after it has applied a dequeue command
and the queue still holds data.

Transfers
=========

A transfer happens on lane ``k`` at a rising edge of ``clk`` at which
``valid[k]`` and ``ready[k]`` are both high. The four lanes of each bus are
independent and have no order among themselves.

On the grant and backlog buses you may raise, hold or drop ``valid`` as you
like. ``grant_ready[k]`` is low only while lane ``k``'s buffer is full, which
happens when the pipeline that its oldest item goes to has no room. A blocked
lane holds back only itself. Under uniformly random traffic the block takes
at least 3.8 grants and 3.8 backlog updates a cycle.

On the dequeue bus, once ``deq_valid[k]`` is high it stays high, with
``deq_data`` unchanged, until the command is taken, except when a core reset
ends it (see Resets). ``deq_ready`` may change in any cycle.

Scheduling rules
================

These rules hold at the ports and are what a reference model checks.

Credit and data
---------------

Each queue has a credit balance of 24 bits and a data flag. A grant adds its
credit to the balance, saturating at 2\ :sup:`24` - 1, and credit beyond that
is lost. A backlog update sets the data flag. The balance and the flag are 0
after a core reset and after BIST.

A queue is ready when its data flag is set and its balance is not 0. A
command for it spends ``budget = min(balance, 2^19 - 1)`` bytes and clears
the data flag. Until the balance saturates, the grants of a queue therefore
equal the budgets of its commands plus its balance.

Rates
-----

Each port has an inverse rate ``R`` (1/256 core cycle a byte), a rate-valid
bit and a next-eligible time ``NE``, all set by a RATE write except ``NE``.
A port is eligible at time ``t`` (the time base) when its rate is valid and
``t - NE``, as a signed 32-bit number, is not negative. After a core reset
or a BIST, ``NE`` holds the time base at the sweep. A command of ``budget`` bytes decided at time
``t`` sets::

    cost = min(ceil(budget * R / 256), 2^30 - 1)
    NE   = max(t, NE) + cost

A command for queue ``q`` is decided at time ``t`` only when ``q`` is ready
and its port is eligible at ``t``, and its timestamp is ``t[15:0]``. For two
commands of one port, the second's timestamp is at least the first's plus the
first's cost (modulo 2\ :sup:`16`, for costs below 2\ :sup:`15`). A port whose rate is not valid
gets no command. ``R`` = 0 with a valid rate leaves a port unshaped.

The time base counts ``clk`` cycles, runs on through a BIST, and wraps at
2\ :sup:`32`. Its value at a given edge is not specified, only differences
of timestamps are. The sweep writes the time base into every port's ``NE``,
so after a sweep every port with a valid rate is eligible at once.

Classes and service
-------------------

The ready classes of a port are served in turn. After class ``c`` is served,
the port's next command goes to the first waiting class after ``c``,
wrapping. A ready class of a port with a valid rate is therefore served before
any other class of that port is served twice. Ready queues of a port without
a valid rate wait, and are served once a RATE write makes the rate valid.
Apart from the idle grant below, how soon a ready queue is served after its
port's ``NE`` is not specified.

A grant that makes an idle queue ready, on a port that has no other ready
class and is eligible, gives its command at the dequeue pins within 18
cycles, counted from the grant's transfer edge to the first ``clk`` edge at
which the command can be taken, with no other traffic and ``deq_ready``
high. The design takes 15 cycles.

Commands leave on the four dequeue lanes in no fixed order. Two commands for
one queue can be in the block together only when a backlog update for it
arrived after the first was decided, and then either may leave first. Use the
timestamps to order them.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two grants for one queue, on two lanes in one cycle or back to back
     - Both credits are added. Their order is free and does not change the
       balance. The second waits inside the pipeline until the first has
       written the record.
   * - a grant and a backlog update for one queue
     - Both take effect, in either order. If the queue is then ready it gets
       one command, whichever came first.
   * - a grant and a pop of one queue
     - The order is free. If the grant goes first the command's budget
       includes its credit, and otherwise the credit stays in the balance for
       the next command.
   * - a backlog update and a command for one queue
     - An update applied before the command's decision is absorbed, because
       the command clears the flag. One applied after it sets the flag again.
       The enqueue manager's rule in Item formats covers both.
   * - two classes of one port made ready at once
     - One is served first and the other waits as a waiting class. Which one
       goes first is free. The port's rate holds across both.
   * - a command and a RATE write on one port
     - The write goes ahead of waiting pops and grants of that pipeline. A
       command's cost uses the rate in force at its decision, and ``NE`` is
       never recomputed. Every command decided after the write's OKAY uses
       the new rate. After a write with the valid bit 0 no command of the port
       is decided, and its ready classes wait for a later valid write.
   * - a RATE write during traffic on other ports
     - Other ports are not affected.
   * - an insert into the wheel slot being served
     - The queues already taken from the slot are served first, and the new
       queue follows them before any later slot.
   * - an insert at a time whose slot has already been served
     - The queue goes into the slot being served (the previous case) and does
       not wait a turn of the wheel.
   * - a grant and a backlog update on one record bank in one cycle
     - The backlog update waits a cycle or more. Both take effect, and for one
       queue the rows above apply.
   * - a GRANULARITY write during traffic
     - It takes effect at once. Queues on the wheel keep their slots, no rate
       is exceeded and no queue is lost, but their delay is not specified.
       Write GRANULARITY before the rates.
   * - an AHB access during a core reset or sweep
     - ID, STATUS and REVISION answer normally. Every other register gives
       ERROR and has no effect. An access already waiting on the core when
       ``rst_n`` falls can end with OKAY or ERROR, and the reset clears its
       effect in either case.
   * - a core register access during a fabric reset
     - The access is dropped. A write either takes effect whole or not at
       all. Section Fabric reset at the AHB port gives how its data phase
       ends.
   * - BIST requested during traffic
     - See Memory BIST. Accepted items are processed and their commands
       delivered, and then every record, rate and wheel is cleared.

Registers
=========

Access rules
------------

The slave takes an address phase at a ``fab_clk`` edge at which ``ahb_sel``,
``ahb_trans[1]`` (NONSEQ or SEQ) and ``ahb_ready`` are high. IDLE and BUSY
get an OKAY with no wait state. SEQ is handled as a single access. Only word
accesses are served (``ahb_size`` = 2 and ``ahb_addr[1:0]`` = 0).

An ERROR takes two cycles, ``ahb_readyout`` low with ``ahb_resp`` high and
then both high, and the access has no effect. These accesses get ERROR:

* a size other than a word, or an unaligned address,
* an address that no register uses (0x0034 to 0x0FFF and 0x2000 to 0xFFFF),
* any access to a core register while the core is not ready.

The core is not ready from a core reset or a BIST request until one ``clk``
cycle before ``grant_ready`` and ``backlog_ready`` rise. A fabric reset
alone leaves the core ready.

ID, STATUS and REVISION are answered on the fabric side with no wait state. A core
register access holds ``ahb_readyout`` low while it crosses to the core and
back, for at most 64 ``fab_clk`` cycles. A write's OKAY comes after the
write is in force in the core. Writes to read-only registers and to
reserved bits are ignored and answered OKAY. Reserved bits read 0.
``ahb_rdata`` carries data only in the last cycle of an OKAY read.

Map
---

.. list-table::
   :header-rows: 1
   :widths: 22 16 12 18 32

   * - address
     - name
     - access
     - reset
     - answered by
   * - 0x0000
     - ID
     - RO
     - 0x564F5153
     - fabric side
   * - 0x0004
     - STATUS
     - RO
     - 0x00000000 after power-up
     - fabric side
   * - 0x0008
     - GRANULARITY
     - RW
     - 0x00000004
     - core
   * - 0x000C
     - BIST_CONTROL
     - WO, reads 0
     - 0x00000000
     - core
   * - 0x0010 + 4s, s = 0 to 7
     - BIST_FAIL
     - RO
     - 0x00000000
     - core
   * - 0x0030
     - REVISION
     - RO
     - 0x00000200
     - fabric side
   * - 0x1000 + 4p, p = 0 to 1023
     - RATE
     - RW
     - 0x00000000
     - core, through slice ``p[9:7]``

Fields
------

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 50

   * - register
     - bits
     - field
     - meaning
   * - ID
     - [31:0]
     - id
     - 0x564F5153 (the characters VOQS)
   * - STATUS
     - [0]
     - core_ready
     - core out of reset, swept and not in BIST
   * - STATUS
     - [1]
     - bist_busy
     - from the accepted BIST_CONTROL write to the end of the sweep after it
   * - STATUS
     - [2]
     - bist_done
     - the last BIST has finished, cleared when the next one is requested
   * - STATUS
     - [3]
     - bist_pass
     - no macro failed in the last BIST, valid while bist_done is 1
   * - GRANULARITY
     - [3:0]
     - G
     - wheel slot width, 2\ :sup:`G` ``clk`` cycles (reset 4, 16 cycles)
   * - BIST_CONTROL
     - [0]
     - start
     - writing 1 requests BIST, writing 0 does nothing
   * - BIST_FAIL
     - [9:0]
     - fail
     - bit ``5p + m``: macro ``m`` of pipeline ``p`` of slice ``s`` failed
       (``m``: 0 and 1 record banks, 2 shaper, 3 heads and tails, 4 links)
   * - REVISION
     - [7:0]
     - minor
     - metal revision of the layout, 0 in release 2.0
   * - REVISION
     - [15:8]
     - major
     - base-layer revision of the layout, 2 in release 2.0
   * - RATE
     - [23:0]
     - R
     - inverse rate in 1/256 ``clk`` cycle a byte (256 is one byte a cycle)
   * - RATE
     - [31]
     - valid
     - the port may be served

STATUS follows the core through a synchronizer, so it shows a change in the
core up to three ``fab_clk`` cycles late. A fabric reset does not affect it,
and the first access after a fabric reset reads the core's status. The core sets bist_pass and the
BIST_FAIL words before bist_done, so once you read bist_done as 1 they are
final.

Each REVISION bit is driven by a tie cell of its own, with a tie cell of the
other value beside it, so a change in the metal layers alone can set a new
value. Reset does not affect REVISION, and a write is answered
OKAY and ignored.

The wheel covers 255 slots ahead, so its horizon is 255 x 2\ :sup:`G` cycles
(4,080 at reset). A longer wait is still exact, because the full time
decides at the pop.

Resets
======

Each reset is asserted by its pin going low, and both clocks must run while
either reset is low. The specification's minimum length for each pin is four
``fab_clk`` cycles (10 ns at the rated period), which covers the two-flop
synchronizers and the crossing handshake. Longer is always allowed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - clears
     - goes on
   * - ``rst_n`` alone
     - Every record, rate, ``NE``, wheel and class mask, the FIFOs and the
       merge (items in them are lost), GRANULARITY (to 4), the BIST state and
       results, the time base (to 0), and the core side of the crossing.
       ``grant_ready``, ``backlog_ready`` and ``deq_valid`` are low.
     - The AHB slave. ID, STATUS and REVISION answer, and core registers give ERROR.
   * - ``fab_rst_n`` alone
     - The AHB slave and both sides of the crossing. ``ahb_resp`` is low
       and ``ahb_readyout`` is high (section Fabric reset at the AHB port).
     - Scheduling and traffic, with the rates, GRANULARITY and BIST results
       unchanged.
   * - both
     - All of the above. After both are released the block is as after
       power-up.
     -

Entering reset
--------------

The synchronizer makes the reset act a few cycles after the pin falls. Count
the ``clk`` rising edges from the first one after ``rst_n`` falls as edge 1.
Transfers at edges 1, 2 and 3 can still be accepted, and the grants and
backlog updates among them are discarded. After edge 3, ``grant_ready``, ``backlog_ready`` and
``deq_valid`` are low. Commands taken at the dequeue pins before then are
real commands. When the pin falls close enough to a ``clk`` edge that the
first synchronizer flop misses it, all of this happens one cycle later. The
same holds for ``fab_rst_n`` and AHB address phases, counted in ``fab_clk``
cycles.

Leaving reset
-------------

After ``rst_n`` rises, the core sweeps its memories for 128 cycles.
``grant_ready`` and ``backlog_ready`` stay low until the sweep ends, and
all eight lanes rise at one ``clk`` edge, no later than 160 ``clk`` cycles
after ``rst_n`` rises. A transfer in the first cycle in which they are high
is taken and processed. STATUS bit 0 (core_ready) reads 1 up to three
``fab_clk`` cycles later, and core registers can then be accessed. Every
port then has no valid rate, so you write GRANULARITY and the rates before
traffic can be served.

After ``fab_rst_n`` rises, ``ahb_readyout`` goes high within three
``fab_clk`` cycles, and an address phase in the first cycle after that is
served. Until then it is low.

Fabric reset at the AHB port
----------------------------

The slave drives ``ahb_readyout`` high while the fabric
reset is asserted, as the AMBA 5 AHB Protocol Specification (chapter Clock
and reset, section Reset) asks of every slave, so that a bus whose HREADY
comes from this slave is not stalled by the block's reset. The slave still takes no
address phase while its logic is in reset. Its registers are held in reset
by the synchronized fabric reset, and ``fab_rst_n`` must be the bus's
HRESETn, so the masters are in reset whenever the slave is.

Let S be the fabric reset at the last stage of its synchronizer in
``fab_clk``. S is asserted at the second ``fab_clk`` edge after the pin
falls, or at the third when the first stage misses the fall, and released
in the same way after the pin rises. Until S is asserted, the port behaves
as outside reset (section Entering reset).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - interval, at the ports
     - ``ahb_readyout`` and ``ahb_resp``
   * - from the edge at which S is asserted (at most three ``fab_clk``
       edges after the fall of ``fab_rst_n``) until ``fab_rst_n`` rises
     - ``ahb_readyout`` 1, ``ahb_resp`` 0
   * - from the rise of ``fab_rst_n`` until the slave can take an address
       phase
     - ``ahb_readyout`` 0, ``ahb_resp`` 0, so no address phase is sampled
       and dropped. ``ahb_readyout`` goes high within three ``fab_clk``
       cycles of the rise.
   * - a transfer whose data phase has not ended when S is asserted
     - dropped. ``ahb_resp`` is 0 from the edge at which S is asserted, so
       the data phase may end with ``ahb_readyout`` 1 and ``ahb_resp`` 0,
       also after the first cycle of an ERROR. It never ends as half of an
       ERROR, the second cycle (``ahb_readyout`` 1, ``ahb_resp`` 1) without
       the first.

The gating is ``ahb_readyout`` = the slave's ready register OR (``fab_rst_n``
low AND S asserted), and ``ahb_resp`` = the slave's response register AND S
released. The fall of ``ahb_readyout`` at the rise of ``fab_rst_n`` comes from
the pin through two gates, without a clock edge. When the pin rises at most
1.0 ns after a ``fab_clk`` edge, the budget of an AHB input, ``ahb_readyout``
is low 1.0 ns before the next edge, the budget of an AHB output (section
Port timing).

Every address phase that the slave samples (a ``fab_clk`` edge with
``ahb_sel``, NONSEQ or SEQ, and ``ahb_ready`` high) and whose data phase ends
while ``fab_rst_n`` is high gets the response that the access rules give
it, and none ends OKAY without its effect. A data phase that ends while
``fab_rst_n`` is low is outside this rule, because the bus is then in
reset. An illegal access sampled at the edge at which S is
asserted ends with ``ahb_readyout`` 1 and ``ahb_resp`` 0 and has no effect,
and a core read still waiting at that edge can end in the same way with old
data on ``ahb_rdata``.

Memory BIST
===========

BIST tests all 80 macros and leaves the scheduler empty. To run it:

#. Wait until STATUS bit 0 (core_ready) reads 1.
#. Write 1 to BIST_CONTROL. Before the write's OKAY, ``grant_ready`` and
   ``backlog_ready`` are low, and they stay low until BIST ends. STATUS then
   reads core_ready 0 and bist_busy 1, and core register accesses give ERROR.
#. The block processes the grants and backlog updates that it has accepted,
   and delivers the commands already decided. The wheel pops nothing more.
   BIST waits for the dequeue pins to take those commands.
#. Every slice then runs March C- on its ten macros at once, and sweeps them.
#. All eight ready lanes rise at one ``clk`` edge. STATUS reads bist_busy 0,
   bist_done 1 and core_ready 1, with bist_pass and BIST_FAIL giving the
   result.
#. Write the rates again. Every balance, data flag and rate is 0, and every
   ``NE`` holds the time base at the sweep.
   GRANULARITY keeps its value.

The March test runs these elements over every word (0 to 127, and 0 to 63
on a 64x64), where 0 and 1 are words of all zeros and all ones. A macro fails
when any read differs from the expected word.

=======  ==========  ===========
element  order       operations
=======  ==========  ===========
M0       either      w0
M1       up          r0, w1
M2       up          r1, w0
M3       down        r0, w1
M4       down        r1, w0
M5       either      r0
=======  ==========  ===========

On an idle block, with no accepted item still in process and no command
waiting for the dequeue pins, ``grant_ready`` and ``backlog_ready`` are low
for 1,428 to 1,441 ``clk`` cycles, counted from the first rising edge of
``clk`` at which they are low to the first at which they are high again. A
scrub of ``NE``, which each pipeline runs every 256 cycles, adds up to 13
cycles when it is in flight as the drain ends. Items still in the block add
the time that they take to drain. From the start of the March test to the
end of the sweep takes at most 2,000 ``clk`` cycles. A core reset during
BIST ends it and clears its results.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - function, BIST
     - 0
     - 0
     - ``clk`` and ``fab_clk`` running, ``scan_clk`` low
   * - shift
     - 1
     - 1
     - ``scan_clk`` at up to 200 MHz, ``clk`` and ``fab_clk`` low
   * - capture
     - 1
     - 0
     - ``clk`` pulses at speed, ``fab_clk`` as the pattern needs,
       ``scan_clk`` low

``test_mode`` changes only while every clock is stopped low. ``scan_en``
must be 0 whenever ``test_mode`` is 0.

``scan_en`` may change only when ``scan_clk``, ``clk`` and ``fab_clk`` have
all been low for at least 10 ns, and they must stay low for 10 ns after the
change. The delayed shift clocks fall up to 3.75 ns after ``scan_clk`` (4.3 ns
with the 15% tolerance),
and the group clock muxes switch on ``scan_en``, so a shorter gap would cut
the last pulse of a late group short.

In shift, ``scan_clk`` reaches four groups through delays of 0, 1.25, 2.5 and
3.75 ns at SS. The FF steps are about half as long, and the scan and BIST
description gives their measured figures (section Shift clock groups).
Chain ``k`` runs from ``scan_in[k]`` through chain ``k mod 2`` of slice
``k / 2`` (rounded down), then through top registers in group 0, to
``scan_out[k]``. Its slice is in group ``(k / 2) mod 4``. Drive
``scan_in[k]`` 2.5 + 1.25g ns (modulo 5 ns) after each rising edge of
``scan_clk``, where ``g`` is that group, so that each bit is held for a
whole period around its group's edge. ``scan_out`` is launched by group 0,
so strobe it late in the period, before the next rising edge.

Port timing
===========

The external delays below are the specification's. Minimum delays are 0.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - input delay
     - output delay
   * - ``grant_valid``, ``grant_data``
     - ``clk``
     - 465 ps
     -
   * - ``grant_ready``
     - ``clk``
     -
     - 465 ps
   * - ``backlog_valid``, ``backlog_data``
     - ``clk``
     - 380 ps
     -
   * - ``backlog_ready``
     - ``clk``
     -
     - 380 ps
   * - ``deq_ready``
     - ``clk``
     - 380 ps
     -
   * - ``deq_valid``, ``deq_data``
     - ``clk``
     -
     - 380 ps
   * - ``ahb_sel``, ``ahb_addr``, ``ahb_write``, ``ahb_trans``,
       ``ahb_size``, ``ahb_wdata``, ``ahb_ready``
     - ``fab_clk``
     - 1.0 ns
     -
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - ``fab_clk``
     -
     - 1.0 ns

The port registers sit next to the pins, so a grant has 851 - 465 - 25 =
361 ps inside the block, less the register's setup, and a dequeue output
has 446 ps from its clock edge.

Slice ports
===========

The slice is placed eight times. Every port is registered next to its pin,
and every port is on ``clk`` but ``scan_in`` and ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 65

   * - name
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - the slice's group clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronized at the top, active low
   * - ``slice_id``
     - in
     - 3
     - slice number, tied at the top
   * - ``grant_valid``
     - in
     - 4
     - lane valid, from the column's spine stage, the same to both slices of a column
   * - ``grant_data``
     - in
     - 128
     - four grant lanes
   * - ``grant_credit``
     - out
     - 4
     - bits ``2p`` and ``2p+1``: each returns one entry of pipeline ``p``'s
       grant FIFO
   * - ``backlog_valid``
     - in
     - 4
     - lane valid, from the column's spine stage, the same to both slices of a column
   * - ``backlog_data``
     - in
     - 128
     - four backlog lanes
   * - ``backlog_credit``
     - out
     - 4
     - as ``grant_credit``, for the backlog FIFOs
   * - ``deq_valid``
     - out
     - 2
     - bit ``p``: a command of pipeline ``p`` for the merge, one cycle
   * - ``deq_data``
     - out
     - 96
     - 48 bits a pipeline
   * - ``deq_credit``
     - in
     - 2
     - bit ``p``: one entry of pipeline ``p``'s merge FIFO freed
   * - ``cfg_valid``
     - in
     - 1
     - a configuration request, one cycle
   * - ``cfg_write``
     - in
     - 1
     - 1 for a rate write
   * - ``cfg_port``
     - in
     - 7
     - slice-local port, bit 6 is the pipeline
   * - ``cfg_wdata``
     - in
     - 32
     - ``{valid, 7'b0, R}``
   * - ``cfg_rvalid``
     - out
     - 1
     - the answer to a read or a write, one cycle
   * - ``cfg_rdata``
     - out
     - 32
     - ``{valid, 7'b0, R}`` for a read
   * - ``cfg_granularity``
     - in
     - 4
     - ``G``, steady between writes
   * - ``time_now``
     - in
     - 32
     - time base
   * - ``bist_req``
     - in
     - 1
     - level: stop pops and drain for BIST
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: run March C- on the ten macros, then sweep
   * - ``slice_idle``
     - out
     - 1
     - no event in flight and every FIFO empty
   * - ``slice_ready``
     - out
     - 1
     - out of reset, not sweeping and not in BIST
   * - ``bist_done``
     - out
     - 1
     - level: the last BIST has finished, cleared by ``bist_start``
   * - ``bist_fail``
     - out
     - 10
     - level: bit ``5p + m`` as in BIST_FAIL
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs, tied low in the RTL and stitched in the layout

Lane ``k`` goes to pipeline ``p`` of the slice when ``grant_valid[k]`` is high,
``grant_data[32k+31:32k+29]`` equals ``slice_id`` and bit ``32k+28`` equals
``p``. Backlog lanes are steered the same way. Each pipeline has a grant FIFO
and a backlog FIFO of 16 entries. The top sends one pipeline at most two
items of each kind a cycle, and never more than its credits, which start at
16.

A pipeline pushes a command only with a merge credit. Its credits start at 8,
one per merge FIFO entry, and each ``deq_credit`` pulse returns one.

The top sends one configuration request at a time and waits for
``cfg_rvalid``. For a write, ``cfg_rvalid`` comes after the rate is in force.
``slice_idle`` has meaning only while ``bist_req`` is high. The top pulses
``bist_start`` when every slice is idle and the merge and output buffers are
empty, and ``slice_ready`` stays low until the sweep after the March test
ends.

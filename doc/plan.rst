==================================
Goshenite-RSE block specification
==================================

Goshenite-RSE is the telemetry report suppression engine of the switch ASIC.
One engine serves one ingress and egress pipeline pair, and the chip carries
eight of them. This document specifies one flat instance, top module ``rse``,
built on ASAP7 with M8 and M9 removed and a core clock of 941 ps (1.0625 GHz).

Each pipeline hands the block a 192-bit event. We hash the event's flow key and
state digest into four 14-bit indices and test the four bits they name in a
Bloom filter. An event whose four bits are all set is suppressed: it is counted
and goes no further. Any other event sets its four bits and leaves as a 256-bit
report. The filter has two generations. One is active while the other is
cleared in the background, and the two swap at a programmable epoch, so a flow
that is still active after a swap is reported once more.

The block is a line-rate stream pipeline in the sense of "A Stream-based
Reconfigurable Router Prototype" (section 5): every stage moves one event per
clock, and the keep-or-drop decision is taken at the end of the pipeline, where
a suppressed event is simply not forwarded. Stages pass events with valid and
ready signals as in the prototype's stream modules (section 6 of the same
paper). The two pipelines meet in a request and grant arbiter with a
round-robin pointer, as in the memory interfaces of "Dynamic hardware plugins:
exploiting reconfigurable hardware for high-performance programmable routers"
(section 5.1.3). Ports, formats, registers and the outcome of colliding
requests are specified in ``doc/interface.rst``.

.. contents::
   :local:
   :depth: 1


Function
========

Filter semantics
----------------

A *lookup* is one granted event, or two events with equal messages taken
together (a merged pair, see `Grant and merge rules`_). Each lookup tests its
four bits in the active generation. A *hit* means all four bits are set and
produces no report. A *miss* sets the four bits and produces exactly one
report.

The result is exactly that of a sequential Bloom filter that processes lookups
in grant order: a lookup sees every insert of every earlier lookup of the same
epoch, however close behind it was granted. Forwarding, the window and the
retry registers exist to make this exact, and no false negative is allowed. The
generation that becomes active at a swap was cleared during the epoch before,
so the reference model empties its filter at every swap and after a core reset.

The counters move at the lookup's decision. With n = 2 for a merged pair and
n = 1 otherwise:

* every lookup adds n to EVENTS,
* a hit adds n to SUPPRESSED,
* a miss adds 1 to REPORTS and n - 1 to SUPPRESSED.

So EVENTS = REPORTS + SUPPRESSED at every edge.

In each generation, each hash owns a partition of 2^14 = 16,384 bits. With n distinct messages
inserted in one epoch, a new message is wrongly suppressed with probability
(1 - e^(-n/16384))^4. That is about 0.02% at 2,000 flows and 2% at 8,000 flows
per epoch, which sets the useful range of EPOCH_LEN for a given traffic mix.

Grant and merge rules
---------------------

Each port's accepted events queue in their own input stage. One 4-bit
acceptance counter, common to both ports, numbers them. An event takes the
counter's value at the edge where it is accepted, both events accepted at the
same edge take the same value, and the counter increments at every edge where
at least one port accepts. At most four events wait in each input stage (two in
the input buffer, one in ``h1``, one in ``head``), so two waiting events differ
by at most seven acceptances and a comparison modulo 16 cannot wrap. Head P is
*older* than head Q when (tag(Q) - tag(P)) mod 16 is in 1 to 7.

In each cycle the order-and-merge unit applies these rules in turn, and the
granted lookup enters ``sel`` at the next edge:

1. No grant while the credit check fails (see `Report path`_).
2. Both heads valid and their messages equal: both are taken as one lookup with
   ``merged`` set. The report, if any, carries the older copy. With equal tags
   it carries the copy that the round-robin pointer names, and the pointer
   toggles.
3. Both heads valid and their messages different: the older head is granted.
   With equal tags the pointer decides and then toggles.
4. One head valid: it is granted and the pointer stays.

The pointer names ingress after a core reset. A lookup takes the generation and
epoch number that the epoch controller holds in its grant cycle.

These rules keep arrival order at the ports for every pair of events, and so
for every pair that uses the same filter word. As an example, let grants stop
because the report FIFO is full, while egress holds E1 in ``head`` and E2 with
message M behind it. Ingress then accepts X, also with message M. When grants
resume, E1 is granted first as the older head. In the next cycle E2 and X are
both heads with equal messages, so they are merged and the report carries E2,
the older copy. With both pipelines at full rate every pair of heads has
equal tags, so the grant alternates as a plain round robin. Every rule follows
from port timing, so the testbench can predict the order exactly.


Event and report words
======================

The event word carries the flow key, the path ID, the latency bucket, the drop
reason and a timestamp. The flow key and the state digest (path ID, latency
bucket and drop reason) form the 156-bit *message*, which is what the block
hashes and compares. The timestamp is carried to the report and never hashed,
so two events of one flow at different times are equal messages.

The report carries the event word of the reported copy, its source pipeline,
the merged flag, index 0 (handy for debug and for spreading reports on the
collector), the low 16 bits of the epoch number and a 32-bit report sequence
number. The sequence number lets the collector detect a report lost downstream
and marks a core reset, after which it starts again at 0. The bit layouts are
given in ``doc/interface.rst``, section Formats.


The hash
========

The hash is CRC-64/ECMA-182: polynomial 0x42F0E1EBA9EA3693, initial value
zero, no reflection and no final XOR, computed over the message from bit 155
down to bit 0, one bit at a time. Index h (h = 0 to 3) is CRC bits 14h+13 to
14h, and CRC bits 63 to 56 are unused. Within partition h, index bit 13 picks
the macro (``u_mem_lo`` for 0, ``u_mem_hi`` for 1), bits 12 to 6 the word and
bits 5 to 0 the bit. Over bytes the same CRC gives the standard check value
0x6C40DF5F0B497347 for the ASCII string "123456789".

Worked example. Take flow key 0x0123456789ABCDEF_FEDCBA9876543210, path ID
0x0042, latency bucket 0x3, drop reason 0x17 and timestamp 0xABC. The event
word is 0x000000ABC_17_3_0042_0123456789ABCDEFFEDCBA9876543210 and the message
is its low 156 bits, 0x1730042_0123456789ABCDEFFEDCBA9876543210. Its CRC is
0x0D7D6C03E58BA43D, which gives:

=====  ======  =======  =====  =====  ===
Index  Value   Decimal  Macro  Word   Bit
=====  ======  =======  =====  =====  ===
0      0x243D  9277     hi     16     61
1      0x162E  5678     lo     88     46
2      0x003E  62       lo     0      62
3      0x1F5B  8027     lo     125    27
=====  ======  =======  =====  =====  ===

We computed these with a short bit-serial script and checked the script against
the check value above. A report of this event carries 0x243D in its index 0
field.

The CRC is linear, so each index bit is the XOR of a fixed set of message bits.
We split the message into four 39-bit slices. Stage ``h1`` computes, for every
one of the 56 index bits, the partial XOR over each slice, and stage ``head``
XORs the four partials. For this polynomial the partials need 4,186 XOR2 gates
per pipeline and the final stage 168. The largest partial has 28 inputs, so it
is five XOR2 levels deep, within the six that a full 39-input slice would need.
A message bit feeds up to 36 index bits (28 on average), which is the fanout
that the hash trees carry across the west and east bands.


Pipeline
========

Stages
------

The table lists the edges of one event accepted at edge A and granted at once,
so that it enters ``sel`` at edge G = A + 3. Edges are rising edges of
``core_clk``.

==========  ============  ====================  =====================================================
Edge        Register      Placed in             Work in the cycle before the edge
==========  ============  ====================  =====================================================
A           ``in``        west or east band     port handshake, event written into the two-entry input buffer
A + 1       ``h1``        west or east band     four partial CRCs over the 39-bit slices
A + 2       ``head``      west or east band     XOR of the partials gives the indices, the head waits here
G = A + 3   ``sel``       core band             grant, merge and credit check
G + 1       ``ra``        partition channels    read address beside the macros, window compare in the core band
G + 2       macro read    macros                the active generation's four macros capture the read
G + 3       ``rb``        partition channels    64:1 bit select ORed with the retry register
G + 4       ``dec``       core band             forward, hit, insert request and counters
G + 5       ``wq``, fmt   channels, south band  insert registered beside the macros, report formatted, window push
G + 6       macro write   macros, south band    masked insert (or retry register), report to output register or FIFO
==========  ============  ====================  =====================================================

The test of a lookup uses the read captured at G + 2. Its own insert reaches
the macro at G + 6. Registering the macro interface on both sides, in the
channels beside the macros, keeps the long wires between the core band and the
array out of the macros' setup and clock-to-data paths, which rest on a derated
typical view.

Input stage
-----------

Each pipeline has a two-entry input buffer, then ``h1`` and ``head`` of one entry
each. At each edge, ``head`` is freed if it is granted, ``head`` takes ``h1`` if
it is empty or freed, ``h1`` takes the front of the buffer if it is empty or
moving, and the buffer pops what moves and pushes an accepted event. The port's
ready is a flop. It is set for the next cycle when the pipeline is enabled
(CTRL), the core is not clearing, and the buffer will hold at most one entry
after the edge. The port sees that flop ANDed with the core reset
synchronizer's output. One pipeline alone is therefore accepted at one event a
cycle, and a stalled pipeline holds four events before its ready falls.

Throughput and latency
----------------------

The order-and-merge unit grants one lookup per cycle, so the block takes one
event per cycle combined, and either pipeline alone can take all of it. A
merged pair takes two events in one cycle. Nothing downstream of ``sel`` can
stall. Swaps and sweeps take no cycle from lookups, and the credit check
cannot fail while ``rpt_ready`` stays high, because a report then goes straight
to the output register.

Without contention a report enters the output register at A + 9 and through
the FIFO at A + 11, against the 13 cycles allowed.


Filter array
============

Partitions and macros
---------------------

The array has eight partitions, one for each hash and generation. A partition
holds two ``fakeregfile_128x64`` macros (1R1W, 128 words of 64 bits, bit write
mask), so a hash's partition holds 2 x 128 x 64 = 16,384 bits. The flattened
name of a filter macro is ``u_array.g_hash[h].g_gen[g].u_part.u_mem_lo.u_macro``
(or ``u_mem_hi``). Both macro clocks are ``core_clk``, ungated.

A lookup reads one word from one macro in each of the four partitions of its
generation, the macro being chosen by its index bit 13. An insert is a blind
masked write (data all ones, one-hot mask), so no read-modify-write is needed.
The sweeper writes zero with a full mask.

The macros ship a LEF and a typical-only Liberty (clock to read data 218 ps,
setup 50 ps) and no usable model, so the project keeps its own simulation
models with exactly the LEF's pins. They write under the mask, hold
``rdata_out`` while ``ren_in`` is low, return all X when a read and a write meet
on one address at one edge, and corrupt the array when an enable or an address
in use is X or Z. The design must never trigger the X cases, and the testbench
fails on any X at a port.

Read and write collisions
-------------------------

Every filter macro has a retry register beside it, holding a valid bit, a word
number and a 64-bit mask. At each edge the macro's write port takes, in this
order:

1. the retry entry, if its word is not the word being read at that edge,
2. otherwise the new insert from ``wq``, if its word is not being read.

Whichever write is not taken stays in, or moves to, the retry register. A new
insert to the retry entry's word is first merged into its mask. One entry per
macro is always enough, because at most two writes compete at an edge and both
can be blocked only when both address the word being read, in which case they
merge. No write ever meets a read of its own word.

The bit select ORs in the retry register: for a read of word w and bit b,
``rb = rdata[b] | (retry.valid & retry.word == w & retry.mask[b])``. An insert
held in the retry register is therefore seen by every read, and an insert
written at the same edge as a read of another word does not matter to that
read.

The case is common. The lookup four ahead writes at the edge where a lookup
reads, and with random messages that all miss, the two address the same word
of the same macro in one of the four partitions with probability about
4 / (2 x 128) = 1.6%. Without the retry register every such read would rely on
the macro returning the old word, which nothing in the macro's views promises
and which our model returns as X.


Pending inserts and the window
==============================

The one-cycle loop
------------------

Lookup M reads at its edge G + 2, and the table shows where each lookup ahead
of it is at that moment, one lookup per cycle. An insert is *pending* for M when
it is neither in a macro nor in a retry register when M reads.

==========  ====================  ===============================  ==================================================
Lookup      Insert written at     Place during M's ``ra`` cycle      How M sees its insert
==========  ====================  ===============================  ==================================================
M - 1       G + 5                 just read its macro              compare in ``ra``, qualified in M's test cycle by M - 1's registered decision
M - 2       G + 4                 ``rb``                           compare in ``ra``, qualified one cycle later by M - 2's decision
M - 3       G + 3                 ``dec``                          compare in ``ra`` with its registered insert bit
M - 4       G + 2                 ``wq``                           written at M's read edge or held in the retry register, seen by the bit select
M - 5 on    G + 1 or earlier      window                           already in its macro or retry register
==========  ====================  ===============================  ==================================================

The pending distance is therefore D = 3 with the planned pipeline. While M
passes ``ra``, its four indices are compared with every valid window entry and
with the three lookups ahead of it, and the match vectors travel with M in
registers. Every comparison also needs equal generation tags, so an insert
never forwards across a swap. In the test cycle,

``hit_h = bit_h | match_h | (match_previous_h & insert_previous)``

and ``hit`` is the AND of the four ``hit_h``, where ``insert_previous`` is the
registered decision of the lookup just ahead. Only that AND, the OR and the
four-input AND close the loop, which is the same-word check with its forward
completing in one cycle as the requirements ask.

Window depth
------------

The window holds the last ``WINDOW_DEPTH`` inserts (four indices, a generation
bit and a valid bit each), pushed from ``dec`` at G + 5. Timing closure may add
one transport stage on the read-data side (between ``rb`` and ``dec``) and one
on the write side (between ``dec`` and ``wq``). Each moves the insert one edge
later relative to the read, so D grows to at most 5. A read-side stage adds one
undecided lookup, covered by one more compare stage. A write-side stage adds a
decided insert that is not yet written, which is exactly what the window holds.

A window of depth at least D covers every pending insert even if all of them
were taken from the window. The accepted range 6 to 12 is above the largest D
of 5, so every depth in it covers the pending distance and throughput does not
depend on ``WINDOW_DEPTH``. Each entry costs about 150 cells. The planned depth
is 8.

Entries beyond the pending distance repeat bits that are already in a macro or
a retry register, which is harmless within an epoch. They are the room for the
transport stages. Note that with the planned pipeline (D = 3, all three pending
lookups undecided) no window entry can change an outcome. A fault inside the
window entries is therefore invisible at the ports until a write-side stage is
added, and mutation testing of ``rse_window`` must treat such faults as
undetectable with that reason.

A one-bit generation tag repeats every second epoch. Every window entry of a
generation is invalidated when the sweeper starts to clear that generation, so
no entry survives into the generation's next epoch.


Epochs, swap and sweep
======================

The epoch timer is loaded with max(EPOCH_LEN, 256) only at two edges: at C,
where the clear after a core reset ends, and at every swap. It uses the
EPOCH_LEN that the core holds at that edge. The first swap is at C + L1, the
next L2 cycles later, and so on. A write of EPOCH_LEN in mid-epoch therefore
changes nothing until the next swap, and a swap never waits.

At a swap edge S the active generation toggles and the 32-bit epoch number
increments (it wraps). A lookup whose grant cycle ends at S or earlier (it
enters ``sel`` at or before S) belongs to the old epoch, with its old generation
and epoch number. One granted later belongs to the new epoch. This is the
pipelined reconfiguration of "Towards Evolvable IP Cores for FPGAs" (section
4.2): the new setting follows the data into the pipeline, and lookups already
in flight finish with the old one.

The last old-epoch lookup enters ``sel`` at S and writes its insert at S + 6.
Nothing reads the old generation after S + 2, so that insert, and anything in
the old generation's retry registers, is in the macros by S + 7. The sweeper
starts at S + 8. At that edge it invalidates the old generation's window
entries, and from S + 9 to S + 136 it clears words 0 to 127 of all eight of the
old generation's macros, one word per cycle (mask all ones, data zero).

The floor of 256 cycles covers the drain (8 cycles) and the sweep (128 cycles)
with 120 cycles to spare, so the generation becoming active at the next swap
is always clear. The floor also makes every swap edge predictable from the
EPOCH_LEN values alone.

After a core reset both generations are cleared at once. The clear writes word
k of all sixteen macros at one word per cycle, the event ports stay not ready
until it ends at C, the epoch number is 0 and generation 0 is active.


Report path
===========

``rse_report`` formats the report at G + 5 and owns the sequence number.
``rse_report_fifo`` holds the output register (``rpt_valid`` and ``rpt_data``),
a one-entry hold register behind it and a 64-entry FIFO of four
``fakeregfile_64x64`` macros behind that (bank k holds report bits 64k+63 to
64k). Only misses produce reports.

The output register is *taking* at edge e when it is empty or hands its
report over at e (``rpt_valid`` low, or ``rpt_ready`` high). A read *in flight*
at e is one started at e - 1. ``fifo_count`` is the number of entries written
and not yet read, +1 at a write edge and -1 at the edge where a read starts. At
every edge e:

1. If the output register is taking, it loads the hold register if that is
   full, else the data of a read in flight, else a report that bypasses the
   FIFO.
2. A read in flight whose data the output register does not take goes into the
   hold register.
3. A read starts if ``fifo_count`` is above zero and either the output register
   is taking or neither the hold register nor a read in flight is occupied.
4. The report in fmt bypasses the FIFO if ``fifo_count`` is zero, no read is in
   flight, the hold register is empty and the output register is taking.
   Otherwise it is written into the FIFO.

Reports therefore leave in the order of their lookups, and a report can never
overtake one waiting in the FIFO or its read stage. The hold register and a
read in flight are never occupied together, so the output register, the hold
register and a read in flight hold at most two reports between them. The FIFO
never reads and writes one entry at the same edge, because it reads only
entries written at earlier edges and the credit check keeps it from being
written when full. With ``rpt_ready`` high a report takes one cycle from fmt to
the output register on the bypass and three through the FIFO (write, read,
output), and both paths run at one report per cycle.

Credit
------

Backpressure never stalls the filter pipeline. Instead the order-and-merge
unit grants only while

``64 - fifo_count > in_flight``

where ``in_flight`` is the number of lookups in ``sel``, ``ra``, the macro
stage, ``rb``, ``dec`` and fmt (at most 6), hits included. Each lookup in flight can become
one report and the new grant one more, so the FIFO cannot overflow even if
every one of them misses. The output and hold registers are outside the 64
entries, so the block holds at most 66 reports.

When ``rpt_ready`` stays low the FIFO fills, grants stop, the heads wait, and
each input stage's ready falls once it holds four events.


Counters and crossings
======================

``rse_counters`` keeps EVENTS, REPORTS and SUPPRESSED as 48-bit counters in the
core domain. They change at G + 5, from the decision registered in ``dec``,
and only a core reset clears them. Software reads them on the fabric side, so
two crossings run between the domains.

Both crossings are four-phase request and acknowledge handshakes over a held
bundle, with an ``rse_sync`` two-flop synchronizer on each request and each
acknowledge. The bundle registers have no reset. A sender loads its bundle
only at the edge where it raises its request, which needs its request low, the
synchronized acknowledge low, and the sender out of reset and past its wait. A
receiver captures only while the synchronized request is high, its own
acknowledge is still low and it is past its wait, and raises the acknowledge
at the same edge. The bundle therefore never changes while the other side may
be capturing it.

=============  ==========  ================================================================
Crossing       Direction   Bundle
=============  ==========  ================================================================
Configuration  fabric to   CTRL[1:0], EPOCH_LEN[31:0] (34 bits)
               core
Snapshot       core to     EVENTS[47:0], REPORTS[47:0], SUPPRESSED[47:0], epoch number[31:0],
               fabric      active generation (177 bits)
Clear level    core to     one level, 1 from the core's first reset edge until its clear ends,
               fabric      through its own ``rse_sync``
=============  ==========  ================================================================

Both handshakes run continuously. After its own reset each side waits before
it takes part again:

* the fabric neither loads nor captures until 16 ``fab_clk`` edges have passed
  with ``ahb_hresetn`` high,
* the core loads no snapshot until its clear has ended,
* the core captures no configuration until 16 ``core_clk`` edges after it
  leaves reset.

The waits are there because a receiver's reset drops its acknowledge, which
lets the sender reload its bundle within about three of the sender's cycles,
while the receiver's synchronizer may still show the old request. Each wait
outlasts that reaction (16 fabric cycles against three core cycles, and 16
core cycles, 15 ns, against three fabric cycles and a reload, 10 ns), so a
capture never meets a reload. The core's configuration wait is short on
purpose. The core holds the fabric's values long before C, so the first epoch
after a core reset uses the programmed EPOCH_LEN and a disabled port stays
closed when the clear ends.

One round of a handshake takes two synchronizations on each side plus a cycle
each to respond, about 4 x 0.94 ns on the core side and 4 x 2.5 ns on the
fabric side, twice over: about 27.5 ns, or 29 core cycles. A register write
waits at most one round and one capture, about 34 core cycles, and a snapshot
is at most about 40 core cycles old when it is read. We state the bound as 64
core cycles in both directions, with both clocks at their functional periods.

The fabric keeps a ``stale`` flag, set by its reset and while the synchronized
clear level is 1, and cleared when a snapshot is captured while that level is
0. While it is set, the counters and EPOCH read 0, STATUS.CLEAR_BUSY reads 1
and STATUS.ACTIVE_GEN reads 0. Without it, the fabric would go on showing the
old counters and an idle clear after a core reset alone.


Resets
======

Each domain has its own reset. ``core_rst_n`` is asserted asynchronously and
passes ``u_core_reset``, a two-flop synchronizer with asynchronously reset
flops, whose output is the synchronous reset of every other core flop (payload
registers have none). ``ahb_hresetn`` is the AHB HRESETn, released
synchronously to ``fab_clk`` by the chip and used directly as the synchronous
reset of every fabric flop, so the AHB slave leaves reset at the same edge as
its master. The core clock must run for at least four cycles while
``core_rst_n`` is low.

==============================  =========================================  =========================================
Item                            Core reset alone                           Fabric reset alone
==============================  =========================================  =========================================
``*_evt_ready``, ``rpt_valid``  fall at once, as ``core_rst_n`` falls,     unaffected
                                ready rises again at C
Events accepted, not reported   lost and counted nowhere                   unaffected, traffic goes on
Pipeline, FIFO, pointer, tags   emptied, pointer to ingress                unaffected
Filter                          both generations cleared by C              unaffected
Counters, sequence number       0                                          unaffected
Epoch number, active gen        0, generation 0                            unaffected
Core copy of CTRL, EPOCH_LEN    defaults, then the fabric's values, which  kept until the first transfer after the
                                arrive during the clear                    fabric's wait, which carries the defaults
                                                                           or whatever software has written since
Fabric registers                kept                                       CTRL, EPOCH_LEN to defaults, HI latches 0
Fabric view of counters         0 with CLEAR_BUSY = 1 until the first      0 with CLEAR_BUSY = 1 until the first
                                snapshot after C                           snapshot after the reset
==============================  =========================================  =========================================

A reset on either side in any phase of a crossing can drop one transfer or
repeat one, but never delivers a mixed bundle, because the bundles have no
reset and never change while the other side may capture them. The cases are
listed in ``doc/interface.rst``.


Clocks and test
===============

``core_clk`` runs at 941 ps and ``fab_clk`` at 2.5 ns. They are asynchronous and
meet only in ``rse_cdc`` and at the clear level's synchronizer. Both macro
types run on ``core_clk``, ungated.

Clock gating uses ``rse_clock_gate``, an ``ICGx1_ASAP7_75t_L`` whose test
enable is tied to ``scan_en``. Wide payload registers are gated by their stage's
load enable: the input buffer entries, ``h1``, ``head``, ``sel``, the test
pipeline from ``ra`` to ``dec``, the retry registers, fmt, the hold and output
registers, the window entries and both sides of each bundle. Control flops are
not gated.

The synchronizers are ``u_core_reset`` (two flops with asynchronous reset, not
scanned) and one ``rse_sync`` on each of the four handshake signals and the
clear level. Every other flop uses a synchronous reset or none, so every other
flop can be a scan flop.

There are eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold
the core flops (about 6,800, so about 970 each) and chain 7 holds the fabric
flops alone (about 330). No chain crosses domains, and no chain ends on a
synchronizer's first stage. Flops are swapped to ``SDFHx*`` cells by an odb
script before placement, since ``scan_replace`` fails on ASAP7, and stitched by
location after global placement. ASAP7 scan flops have only QN, so the chains
invert. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` and
``test_mode`` at 1, and a load takes about 970 shifts (9.7 us). ``test_mode``
makes ``core_rst_n`` drive the core's synchronous reset directly, around its
synchronizer.


Floorplan
=========

Outline
-------

The outline is a 1.5:1 rectangle, long east-west, sized at 50% utilization
from the first synthesis and fixed at RTL freeze. Until that synthesis we size
it from the first estimate of about 34,000 synthesized cells. The cell areas
below are from the ASAP7 L-flavour LEF and Liberty.

========================================  ======  ==================================  ==========
Cells                                     Count   Area each (um2)                     Area (um2)
========================================  ======  ==================================  ==========
Flops (DFFHQNx1)                          7,100   0.2916                              2,070
XOR2 and XNOR2 (hash trees, compares)     9,700   0.1312 (XOR2xp5)                    1,273
Clock gates (ICGx1)                       60      0.2624                              16
Other logic                               17,140  0.0714 mean of NAND2xp5 40%,        1,225
                                                  AO22x1 15%, AOI22xp5 10%,
                                                  INVx1 20%, BUFx2 15%
Synthesized cells                         34,000  0.135 mean                          4,583
Flops at scan-flop size (SDFHx1, 0.3645)                                              +518
Filter macros (8.36 x 33.6 um)            16                                          4,494
FIFO macros (8.36 x 28.0 um)              4                                           936
Total for utilization                                                                 10,531
========================================  ======  ==================================  ==========

The flop count adds up the registers of the units: about 1,070 per input
stage, 1,070 in the test pipeline, 1,530 in the eight partitions (mostly retry
registers), 530 in the hold and output registers, 490 in the window, 440 in
the crossings, 290 in the formatter, 280 in ``sel``, 144 in the counters, 110 in
the epoch controller and 94 in the AHB slave. The XOR count is the hash
(4,354 per pipeline, from the CRC matrix) plus about 1,000 for the merge,
window and retry-word compares.

At 50% the core needs 10,531 / 0.5 = 21,063 um2. The floorplan script builds
the die from whole sites and row pairs as 0.81N x 0.54N um with the core 1.08
um inside it, and the smallest N that gives the area is 223. That is a die of
180.63 x 120.42 um and a core of 178.47 x 118.26 um (21,106 um2, 49.9%). This
outline is an estimate. It is replaced by the one computed the same way from
the measured synthesis area, and then frozen. Standard cells fill about 33% of
the core area left beside the macros at the start, and placement buffers, hold
buffers, the clock tree and taps bring the design towards the 50,000 placed
cells of the requirements.

Regions
-------

The data flow sets the floorplan. Events enter at the west and east edges,
lookups run through a core band under the filter array, and reports leave at
the south edge. Only indices and single hit bits cross the array. The event
word itself goes from the side bands through the core band to the south band
and never crosses the macros.

==========================  ==========================================================================
Region                      Contents
==========================  ==========================================================================
West band (23 um)           ingress input stage and hash, next to the ``ig_*`` pins
East band (23 um)           egress input stage and hash, next to the ``eg_*`` pins
Filter array                four columns of 32.92 um, one per hash from west to east, each with
                            generation 0 above generation 1, 131.68 x 67.2 um, centred east-west,
                            top edge 12.96 um below the core's top
North band (12.96 um)       AHB slave, registers, fabric side of the crossings, clock and reset entry
Core band                   merge, window, test stage, epoch controller, counters, core side of the
                            crossings, between the array and the FIFO macros
South band                  report formatter, FIFO macros on the south edge, hold and output
                            registers at the ``rpt_*`` pins
==========================  ==========================================================================

A partition's two macros face each other across a 16.2 um channel, which
leaves 14 um of rows between the 1.08 um halos for the ``ra``, read-select,
``wq`` and retry registers, the 64:1 bit select, the mask decode and hold
buffers. Those rows get taps. The fakeregfile pins lie on one vertical edge on
M4, so ``u_mem_lo`` is placed MY (pins facing east) on the west side of the
channel and ``u_mem_hi`` R0 (pins facing west) on its east side. Columns meet
back to back. Indices go up the channels from the core band and hit bits come
down.

The four FIFO banks sit flush with the south edge, bank k centred under the
k-th quarter of the core width, banks 0 and 1 in MY and banks 2 and 3 in R0,
so their pins face the centre. Bank k sits under its own quarter of the
``rpt_data`` pins.

Pins and the M7 reservation
---------------------------

Pins are on M4 on the west and east edges and on M5 on the north and south
edges, spread evenly and at least 5 um from the corners. North and south pins
keep off the M5 power straps. On the north edge the AHB pins lie west of the
centre, the clocks and resets at the centre and the test pins east of it.
``doc/interface.rst`` lists each port's side and layer.

The top routes buses over the block and reserves every third M7 track across
the whole outline. M7 tracks lie at x = 0.016 + 0.064k um from the die origin,
and the tracks with k divisible by 3 are reserved. Each reserved track carries
an M7 routing blockage drawn as the top's wire itself, 32 nm wide on the track
centre, so the router keeps its 32 nm spacing from it and every block shape
stays at least 48 nm from the centre. Both free tracks of each three stay
usable. A wider blockage would count as wide metal (the LEF has
``USEMINSPACING OBS OFF``) and need 72 nm, which would close the free tracks.
For the same reason every M7 shape of the block, straps included, is minimum
width. A check on the routed database shows no M7 shape within 48 nm of a
reserved centre. The abstract draws its M7 obstructions as the real shapes, so
the top can still use the reserved tracks.

Nothing is drawn above M7. A script builds ``build/kit`` from the installed kit
with every layer above M7 removed (V7, M8, V8, M9, V9 and Pad) together with
every via and rule that uses them, and a platform copy whose tracks, RC
settings, routing layers and layer maps stop at M7. It changes no other rule, so
the kit's decks still apply.


Power grid
==========

Structure
---------

The grid has M1 follow-pin rails, vertical M5 straps (over the macros too,
where they meet the macros' horizontal M4 power pins), horizontal M6 straps and
vertical minimum-width M7 straps on free tracks. Vias stack from M1 to M5 at
every rail and strap crossing. Power enters only on M7, at feed sites on a 50
um lattice for each rail. The VDD lattice passes through the die centre and the
VSS lattice is offset from it by 25 um in x and in y. A feed site's block pins
are the rail's M7 strap segments inside an 8 x 8 um square, and these pins are
the M7 feed-point list of the hand-off. With the estimated outline there are 9
VDD and 8 VSS sites.

======  ===========  ===========  ==========================  =============================
Layer   Width (um)   Pitch per    Placement                   Effective sheet resistance of
                     rail (um)                                one rail (ohm/sq)
======  ===========  ===========  ==========================  =============================
M1      0.018        0.54         follow-pin rails            70.4 ohm/um along a rail
M5      0.216        1.920        VDD and VSS 0.288 apart     4.05 (vertical)
M6      0.288        2.048        VDD and VSS 0.384 apart     2.70 (horizontal)
M7      0.032        0.768        VDD on track 12m + 1, VSS   9.61 (vertical)
                                  on track 12m + 2
======  ===========  ===========  ==========================  =============================

Per 12 M7 tracks, four are reserved, two carry power and six are free for
signals. The straps take 22.5% of M5 and 28% of M6.

Sheet resistances
-----------------

The technology LEF of the kit carries no RESISTANCE values. We take the
per-length resistance of minimum-width wires from the kit's extraction rules
and multiply by the width:

======  =================  ===============  ============
Layer   Resistance at      Minimum width    Sheet
        minimum width      (um)             (ohm/sq)
        (ohm/um)
======  =================  ===============  ============
M1      31.3               0.018            0.563
M5      19.0               0.024            0.456
M6      11.9               0.032            0.380
M7      12.5               0.032            0.400
======  =================  ===============  ============

The platform's placement RC table agrees within 2% on M5 to M7 but gives M1
70.4 ohm/um (1.27 ohm/sq), and we use that higher M1 value for the rails. The
same table gives 17.2 ohm per cut for V1 to V3, 11.8 ohm for V4 and V5 and 8.2
ohm for V6. A strap of width w at pitch p gives one rail an effective sheet
resistance of R_sheet x p / w.

Load
----

The IR limit is 2.5% of 0.70 V, 17.5 mV per rail, at the typical corner and
measured from the feed sites. The chip's own drop down to those sites is the
top level's share and is not part of this figure. The block draws about 35 mW
of logic, 16 x 3.0 = 48 mW in the filter macros and 4 x 2.0 = 8 mW in the FIFO
macros, 91 mW in all, or 130 mA. We spread the logic power over the regions in
proportion to their cells.

======================  ==========  ===========  ==================
Region                  Power (mW)  Area (um2)   Current density
                                                 (uA/um2)
======================  ==========  ===========  ==================
Filter array            52.1        8,849        8.4 (15.3 over a
                                                 macro)
Core band               6.6         1,330        7.1
West or east band       9.3         2,950        4.5
South band              11.1        3,830        4.1 (12.2 over a
                                                 FIFO macro)
North band              2.7         1,850        2.1
======================  ==========  ===========  ==================

Derivation of the pitches
-------------------------

A feed site drains roughly a disc of the lattice cell's area, radius
a = 50 / sqrt(pi) = 28.2 um, and takes the current in through its own square,
equivalent to a disc of r0 = 8 / sqrt(pi) = 4.5 um. For a uniform sheet R and
load J the drop from the site to the disc's rim is

``V = (J R / 2) (a^2 ln(a / r0) - (a^2 - r0^2) / 2) = J R x 537 um2``

We keep about 3.5 mV for the feed vias, the via stacks and the M1 rails, which
leaves about 14 mV for the strap mesh. Over the array (J = 8.4 uA/um2) that
needs R <= 14 mV / (8.4 uA/um2 x 537 um2) = 3.1 ohm/sq in each direction. M6
gives 2.70 ohm/sq horizontally, and M5 and M7 in parallel give
1 / (1/4.05 + 1/9.61) = 2.85 ohm/sq vertically, so the pitches above meet the
target over the array. The stock ASAP7 grid (M5 0.12 um and M6 0.288 um at 5.4
um, ending on M6) would give about 20 and 7 ohm/sq and, with these feed sites,
about 60 mV there.

Estimate
--------

We solved the anisotropic sheet numerically on a 0.5 um mesh over the estimated
outline, with the loads above, the sites held at zero drop and each rail
separately, and added the local terms by hand:

==============================================  ===========  ===========
Term                                            VDD (mV)     VSS (mV)
==============================================  ===========  ===========
Strap mesh, worst point over the array          13.4         12.8
Strap mesh, worst point anywhere                16.2         13.0
                                                (west edge)  (north edge)
Feed site: about 40 M7 and M6 crossings of      1.2          1.4
three V6 cuts each, 15 to 17 mA per site
Via stack M5 to M1 (63 ohm, 5 to 8 uA)          0.5          0.5
M1 rail between M5 straps                       0.1          0.1
Worst total over the array                      15.2         14.8
Worst total anywhere                            18.0         15.0
==============================================  ===========  ===========

Over the array the grid meets the limit with about 2.3 mV to spare. The VDD
lattice, however, has no column within 40 um of the west and east edges, and
there the estimate reaches 18.0 mV, just over the 17.5 mV limit. Narrowing the
M6 pitch to 1.536 um (2.03 ohm/sq) brings the mesh term there to 13.3 mV and
the total to about 15.1 mV. The sign-off IR run on the placed design decides,
and the M6 pitch is the change to make if it confirms the edge figure. The
estimate does not include the macros' internal grid, which their abstract
hides.


Timing budgets
==============

Setup is checked at SS, 0.63 V, 100 C with 5% OCV and 28 ps of core
uncertainty, and hold at SS and FF with 8 ps. Port budgets count from the mean
clock arrival at the registers. Every event and report port is registered at
the pin, so the slack left for the wire and the first or last gate is the
period less the budget and the uncertainty:

=====================================  ==========  ==========  ===========  ===========
Path                                   Period      Budget      Uncertainty  Left
=====================================  ==========  ==========  ===========  ===========
``ig_evt_*`` to or from the pin        941 ps      425 ps      28 ps        488 ps
``eg_evt_*`` to or from the pin        941 ps      470 ps      28 ps        443 ps
``rpt_*`` to or from the pin           941 ps      375 ps      28 ps        538 ps
``ahb_*`` to or from the pin           2,500 ps    1,250 ps    75 ps        1,175 ps
Clocks, resets and test in ``func``    941 ps      470 ps      28 ps        443 ps
Any port in ``shift``                  10,000 ps   3,000 ps    75 ps        6,925 ps
=====================================  ==========  ==========  ===========  ===========

``rpt_ready`` is the one port input with real fanout: it enables the output and
hold registers (through their clock gates) and the FIFO read, all in the south
band beside the pins, inside 538 ps.

The internal paths below are estimates from the SS Liberty tables (XOR2 about
40 ps a level at light load, flop clock to output about 60 ps, setup about 25
ps) and are replaced by placed timing.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Path
     - Content
     - Estimate
   * - ``in`` to ``h1``
     - buffer select, fanout of up to 36, five (at most six) XOR2 levels, setup, uncertainty, OCV
     - about 420 ps
   * - ``head`` to ``sel``
     - 156-bit compare, grant, 270-bit select fanout
     - about 450 ps
   * - ``ra`` to the match registers
     - 14-bit compares over 8 entries and 3 stages, OR
     - about 300 ps
   * - ``sel`` to ``ra``, ``dec`` to ``wq``
     - up to 70 um from the core band to a channel
     - about 200 ps
   * - macro to ``rb``
     - 218 ps + 10% = 240 ps, 64:1 select (about 150 ps), retry OR, setup, uncertainty
     - about 470 ps
   * - ``rb`` to ``dec``
     - 70 um to the core band (about 60 ps), OR, AND4, insert, setup, uncertainty
     - about 230 ps
   * - loop ``dec`` to ``dec``
     - insert AND match, OR, AND4, setup, uncertainty
     - about 180 ps

The path through the macros, about 670 ps from read clock to a register in the
core band, is split by ``rb`` into a macro side of about 470 ps and a transport
and decision side of about 230 ps, each well inside 941 ps. The one-cycle loop
stays local to the core band. The transport stages discussed under `Window
depth`_ are the reserve if placed timing on either macro side is missed.

Paths between the clocks end on a two-flop synchronizer or on a bundle
register that loads only after a synchronized request. They are bounded to one
core period (941 ps) with ``set_max_delay`` and carry no hold check. The
``core_rst_n`` input is asynchronous and bounded the same way. LVT is the main
threshold voltage and SLVT is used only on critical paths, at most 32% of
cells.


Verification
============

The specification and a reference model come before the RTL. The self-checking
top-level testbench (``tb/rse_tb.sv``) drives both event ports, ``rpt_ready``
and the AHB port, predicts every report, handshake and register read from port
timing through the reference model (``tb/rse_model_pkg.sv``), and fails on any
mismatch, on an X at a port and on an X from a macro model. Where the
interface leaves an order free, the model accepts either outcome, and the
testbench writes the configuration registers only where the crossing bound
leaves one outcome. Every run ends with the traffic stopped and the counters,
EPOCH and STATUS read back and compared with the model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it drives
   * - ``test=workload``
     - Single events into idle pipelines for the uncontended latency, then
       full rate from both pipelines and from each alone, with register reads
       in the background. It prints ``FIGURE events_per_kcycle N`` (the lowest
       of the three steady-state rates, events accepted per 1,000 core cycles)
       and ``FIGURE latency_cycles N`` (the longest uncontended time from
       acceptance to the output register, 9 by this specification), and gives
       the activity for the power analysis.
   * - ``test=filter``
     - The same message again at every distance from 1 to 12, four bits set
       by four lookups at chosen distances from one and both pipelines, every
       lookup reading the word that the lookup four ahead writes, and dense
       collisions in a small index space with report stalls.
   * - ``test=epoch``
     - EPOCH_LEN at 0, 1, 255, 256, 257 and others, one write in each epoch
       and two in one, flows sent again after two idle swaps (also with
       ``rpt_ready`` held low), and a fabric reset in mid-epoch.
   * - ``test=merge``
     - Equal messages accepted at one edge and at different edges, a queue
       behind stalled grants, and backpressure at full rate with ``rpt_ready``
       low, at 50% and at 20%.
   * - ``test=core_reset``
     - Five core resets in mid-traffic at different offsets, with valid held
       high on both ports, CTRL changes between them, an event at the first
       edge after each clear, register reads during and after, and the first
       swap after the clear.
   * - ``test=fabric_reset``
     - The register map and the AHB-Lite rules during traffic, and five fabric
       resets, one of them meeting a write's data phase, each followed by a
       write and its read-back in the first cycle after release.
   * - ``test=random``, seeds 1 to 4
     - Six phases of random traffic, ``rpt_ready`` rates and register writes.
   * - ``make sim-depths``
     - ``test=workload`` at ``WINDOW_DEPTH`` 6 and 12.

Scan shift through every chain and the four-state check that no control
output is unknown after reset are separate simulations, not part of this
testbench, and the physical design has its own checks. The design review table in ``doc/design_review.rst`` names
the run that covers each finding.

Model checking
--------------

``make model`` runs the Murphi model of the filter pipeline
(``model/filter.m``), one rule firing per ``core_clk`` edge. It has two start
states, checked separately so that their state spaces add rather than
multiply. The first holds the two input stages with their buffers, ``h1`` and
``head``, the acceptance ages, the grant and merge rules, the pointer and the
ready flops. The second holds the lookup pipeline from ``ra`` to ``wq``, the
macros of both generations with their retry registers, the window, the epoch
timer, the sweeper and the clear after reset, driven by a free stream of
granted lookups with bubbles, which includes every stream the input stages can
give. A core reset can come at any edge in both.

The model fails on a lookup that misses bits its epoch set (a lost insert) or
hits on bits its epoch never set (a stale hit), checked against a sequential
filter in grant order, and on a grant out of acceptance order, a tie not
decided by the pointer, a head waiting longer than the other side can hold
events, an input buffer overflow, an insert or sweeper write that meets a read
of its word, two writes on one port, an insert still in a retry register when
the sweep starts, and a read of an unwritten word. Its invariants say that the
oldest waiting event is always at a head, that the active generation's macros,
retry registers and window hold only inserts of the current epoch, and that no
window entry survives the start of its generation's sweep.

The model leaves out the following, each for the reason given:

* Sizes. It has five messages over two keys, one hash, two words of three bits
  and a window of two entries. One hash shows every forward, and a deeper
  window only forwards bits that are already set, while two entries are fewer
  than one epoch's inserts, so the macro and retry paths are still used.
* ``sel``. It only delays a grant by one edge and nothing compares against it,
  so the model grants straight into ``ra`` and moves the swap and the sweep
  start by the same edge.
* The epoch floor. The model clears two words, so it lets a swap come as soon
  as the sweep has ended instead of after 256 edges.
* The report path, the FIFO and the credit, whose only effect on the filter is
  a grant bubble, which the free lookup stream contains. The counters, the
  report contents, the AHB slave and the crossings are not in this model.

The crossing handshake under a reset on either side has no Murphi model yet.
``test=core_reset`` and ``test=fabric_reset`` check it at the ports.


References
==========

* D. C. Lee, S. J. Harper, P. M. Athanas and S. F. Midkiff, "A Stream-based
  Reconfigurable Router Prototype", sections 5 and 6.
* D. E. Taylor, J. S. Turner, J. W. Lockwood and E. L. Horta, "Dynamic
  hardware plugins: exploiting reconfigurable hardware for high-performance
  programmable routers", Computer Networks 38 (2002), section 5.1.3.
* L. Sekanina, "Towards Evolvable IP Cores for FPGAs", section 4.2.

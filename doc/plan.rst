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
requests are specified in ``doc/interface.rst``, and what the chip top needs
to place, clock, power and time the block is in ``doc/integration.rst``.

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
at least one port accepts. Head P is *older* than head Q when
(tag(Q) - tag(P)) mod 16 is in 1 to 7.

Only the two heads are ever compared, and they are never more than 7 accepting
edges apart, which is the largest distance that a comparison modulo 16 orders.
That is what makes 4 bits enough. The tags of all the waiting events can span
more: when grants stall while egress holds four events and ingress accepts
copies of them, each merge takes a young ingress copy with an old egress
event, and the waiting tags end up spanning 10 accepting edges while the heads
are 7 apart. The tag must therefore not be narrowed. A difference of 8 never
occurs, and the RTL treats it as egress older.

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
the older copy. With both pipelines at full rate the ports settle into
accepting on alternate pairs of edges, so the heads' tags differ and the
grants go by age, two from each port in turn. Every rule follows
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
G + 4       ``dec``       core band             forward and hit, decision registered, window push
G + 5       ``wq``, fmt   channels, south band  insert registered beside the macros, report formatted, counters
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
after the edge. The port sees that flop ANDed with the synchronized core
reset, itself a flop, so the port changes only at clock edges and falls one
edge before the stage enters reset. One pipeline alone is therefore accepted at one event a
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

Lookup M enters ``sel`` at G and its macros capture the read at G + 2. With
lookups back to back, lookup M - k entered ``sel`` k cycles earlier, so its
insert reaches its macro at G + 6 - k. The table shows where each lookup ahead
of M is during M's ``ra`` cycle (from G + 1 to G + 2) and how M sees its
insert.

==========  =================  ==============================  ==================================================
Lookup      Insert written at  Place during M's ``ra`` cycle   How M sees its insert
==========  =================  ==============================  ==================================================
M - 1       G + 5              macro read stage                stage compare in ``ra``, qualified in M's test cycle by M - 1's registered decision
M - 2       G + 4              ``rb``                          stage compare in ``ra``, qualified one cycle later by M - 2's decision
M - 3       G + 3              ``dec``, newest window entry    window compare in ``ra``, the entry valid only if M - 3 missed
M - 4       G + 2              ``wq``                          written at M's read edge, or held in the retry register when it meets M's word, and seen by the bit select
M - 5 on    G + 1 or earlier   macros                          in its macro or retry register
==========  =================  ==============================  ==================================================

Lookups M - 1 to M - 4 have inserts that are not yet in the macros when M
reads, so the pending distance is D = 4. M - 1 and M - 2 are still undecided
while M is in ``ra`` and are covered by the stage compares. M - 3 has just been
decided, and its window entry is the only thing that covers it. M - 4 and
older need no forward. The write of M - 4 lands at M's read edge, and the
retry register holds it if it meets M's word, and the older inserts are
already in the macros or the retry registers.

While M passes ``ra``, its four indices are compared with every valid window
entry and with the lookups at the macro and in ``rb``, and the match vectors
travel with M in registers. Every comparison also needs equal generation tags,
so an insert never forwards across a swap. In the test cycle, while M is in
``rb``,

``hit_h = bit_h | match_h | (match_previous_h & insert_previous)``

and ``hit`` is the AND of the four ``hit_h``, where ``insert_previous`` is the
decision of M - 1, registered in ``dec`` at G + 3. Only that AND, the OR and
the four-input AND close the loop, which is the same-word check with its
forward completing in one cycle as the requirements ask.

A note for whoever revisits this loop. Within an epoch the filter bits only
rise, so a match with any earlier lookup of the same generation already means
that the bit is set, whether that lookup hit or missed. Qualifying the stage
matches by the decisions of M - 1 and M - 2 is therefore not needed for
correctness, and ``hit_h = bit_h | match_h`` with every term registered before
the test cycle would give the same results. We keep the qualification because
the window and the stage compares are defined over inserts.

Window
------

``rse_window`` holds ``WINDOW_DEPTH`` entries of four indices, a generation bit
and a valid bit. It is written at the edge at which a lookup's decision is
registered in ``dec`` (G + 4). The entry takes the indices and generation of
the lookup leaving ``rb``, and its valid bit takes the insert decision. The
write pointer steps only past an insert, so a hit is written as an invalid
entry that the next lookup overwrites. The window therefore holds at least the
last ``WINDOW_DEPTH`` - 1 inserts.

A one-bit generation tag repeats every second epoch. When the sweeper starts
to clear a generation, it invalidates every window entry of that generation,
so no entry survives into the generation's next epoch. The lookup written into
the window at that edge was granted after the swap, so it never belongs to the
swept generation.

Window depth
------------

Timing closure may add one transport stage on the read-data side (between
``rb`` and ``dec``) and one on the write side (between ``dec`` and ``wq``).
Each moves an insert one edge later relative to the reads, so D grows to at
most 6. A read-side stage adds one undecided lookup, which one more stage
compare covers, and shifts the window's share one lookup older. A write-side
stage adds one decided insert that is not yet written, which the window must
hold. The window then covers inserts from M - 3 to M - 5: M - 3 and M - 4 with
a write-side stage alone, M - 4 and M - 5 with both. Every depth from 6 to 12
holds at least five inserts, more than the two ever needed, so throughput does
not depend on ``WINDOW_DEPTH``. ``make sim-depths`` measures 1,000 events per
1,000 cycles and a latency of 9 cycles at depths 6 and 12.

With the present pipeline only the newest entry (M - 3) can change an outcome.
The older entries repeat bits that are already in a macro or a retry register,
which is harmless within an epoch, and they are the room for the transport
stages. A fault that only loses older entries is therefore invisible at the
ports until a write-side stage is added, and mutation testing of
``rse_window`` must treat such faults as undetectable with that reason. A fault
that lets an older entry match when it should not (a lost generation compare
or a missed invalidation) gives a stale hit and is seen.

``WINDOW_DEPTH`` is 12, the default in ``rse``. The requirements plan 8 entries
and accept 6 to 12, and the depth was to be set within that range to come
nearest the planned size once synthesis had been run. The block is far below
50,000 cells at every depth (see `Outline`_), so we took 12, the end of the
range nearest it. ``make synth`` gives 29,921 cells at depth 12 on the present
RTL, 545 more than the first synthesis at depth 8.


Epochs, swap and sweep
======================

The epoch timer is loaded with max(EPOCH_LEN, 256) only at two edges: at C,
where the clear after a core reset ends, and at every swap. It uses the
EPOCH_LEN that the core holds at that edge. The first swap is at C + L1, the
next L2 cycles later, and so on. A write of EPOCH_LEN in mid-epoch therefore
changes nothing until the next swap, and a swap never waits. The RTL loads the
timer with that length less one and registers the swap one cycle ahead, so
the compare stays off the counter paths.

At a swap edge S the active generation toggles and the 32-bit epoch number
increments (it wraps). A lookup whose grant cycle ends at S or earlier (it
enters ``sel`` at or before S) belongs to the old epoch, with its old generation
and epoch number. One granted later belongs to the new epoch. This is the
pipelined reconfiguration of "Towards Evolvable IP Cores for FPGAs" (section
4.2): the new setting follows the data into the pipeline, and lookups already
in flight finish with the old one.

The last lookup of the old epoch enters ``sel`` at S, reads at S + 2 and writes
its insert at S + 6. That write can still be held back by one edge. For
example, let the five lookups granted in the cycles ending at S - 4 to S all
miss, alternating between two words of one macro, with the last reading the
first one's word. The first insert meets that read and goes to the retry
register. From then on each edge writes the retry entry and moves the next
insert into its place, so the last insert reaches its macro from the retry
register at S + 7. A sweep write to that macro is therefore safe from S + 8
on, and not before.

The sweeper starts at S + 8. At that edge it invalidates the old generation's
window entries and hands word 0 to the write registers beside the macros, and
words 0 to 127 of all eight of the old generation's macros are written at
S + 9 to S + 136, one word per cycle (mask all ones, data zero). A transport
stage on either side of the macros delays the last insert by one edge, and
must move the sweeper start by the same number of edges.

The floor of 256 cycles covers the drain (8 cycles) and the sweep (128 cycles)
with 120 cycles to spare, so the generation becoming active at the next swap
is always clear. The floor also makes every swap edge predictable from the
EPOCH_LEN values alone.

After a core reset both generations are cleared at once. E1 is the first
``core_clk`` edge at which the first flop of ``u_core_reset`` samples
``core_rst_n`` high, as in ``doc/interface.rst`` (section Resets), which also
gives the clear's end C. The core logic leaves reset at E1 + 2, and from that
edge the sweeper steps through words 0 to 127 of all sixteen macros, one word a
cycle, so that word k is written at E1 + k + 4. The clear ends at C, the edge
at which the sweeper leaves word 127, 128 edges after E1 + 2. The ready flops
and the epoch timer load at C, so the first handshake is at C + 1. The last
clear write lands at C + 1, five edges before the first possible read at
C + 6. After the clear the epoch number is 0 and generation 0 is active.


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
   FIFO, and ``rpt_valid`` says whether it loaded one. If it is not taking, it
   keeps its report.
2. A read in flight whose data the output register does not take goes into the
   hold register.
3. A read starts if ``fifo_count`` is above zero and its data will find room:
   the output register is taking, or neither the hold register nor a read in
   flight is occupied.
4. The report in fmt bypasses the FIFO if ``fifo_count`` is zero, no read is in
   flight, the hold register is empty and the output register is taking.
   Otherwise it is written into the FIFO.

Rule 3 looks stricter than needed, but a read started whenever the hold
register is empty would, with the output register stalled and a read already
in flight, bring a second report with nowhere to go.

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

Both handshakes run continuously. After its own reset each side waits, in
both of its roles, before it takes part again:

* the fabric neither loads configuration nor captures a snapshot until 16
  ``fab_clk`` edges have passed with ``ahb_hresetn`` high,
* the core captures configuration from the 16th ``core_clk`` edge after its
  reset ends (E1 + 18 at the earliest, with E1 as in `Epochs, swap and
  sweep`_),
* the core loads snapshots only after its clear has ended (from C + 1).

The receiver's wait matters as much as the sender's. Take a snapshot that the
fabric has captured, with its acknowledge high. A one-cycle pulse on
``ahb_hresetn`` drops the acknowledge and clears the fabric's request
synchronizer, but at its next edge the fabric can sample the old request,
still high. The core meanwhile drops its request, sees the acknowledge low, and
loads a new snapshot within about three core cycles. A fabric that captured
at once would now take the new bundle while it changes, and a mix of two
snapshots would clear the stale flag and become readable. Each wait must
therefore cover at least three edges of the other clock. The fabric's 16 cycles
(40 ns) cover three core cycles, the core's 16 cycles (15 ns) cover three
fabric cycles (7.5 ns), and the clear (at least 128 core cycles) does too. This
assumes that ``core_clk`` runs at no less than 3/16 of the ``fab_clk``
frequency and ``fab_clk`` at no less than 3/16 of the ``core_clk`` frequency,
which holds in ``func`` and in ``shift``.

The core's configuration wait is short on purpose. The core holds the
fabric's values long before C, so the first epoch after a core reset uses the
programmed EPOCH_LEN and a port that software has disabled stays closed when
the clear ends.

We state the crossing bound as 64 core cycles in both directions, with both
clocks at their functional periods: a register write reaches the core's copy
within 64 core cycles of landing, and a snapshot is at most 64 core cycles old
when it is read. A unit simulation of ``rse_cdc`` alone at 0.94 and 2.5 ns
measured at most 22 core cycles for a write and 24 core cycles for the age of
a snapshot. That simulation is not one of the make targets. The testbench
checks the 64-cycle bound in every run.

The fabric keeps a ``stale`` flag, set by its reset and at every edge at which
the synchronized clear level is 1, and cleared when a snapshot is captured
while that level is 0. STATUS.CLEAR_BUSY reads the flag ORed with the
synchronized clear level. While the flag is set, the counters and EPOCH read
0 and STATUS.ACTIVE_GEN reads 0. Without the flag, the fabric would go on
showing the old counters and an idle clear after a core reset alone.


Resets
======

Each domain has its own reset. ``core_rst_n`` may change at any time and
passes ``u_core_reset``, a two-flop synchronizer for assertion and release
alike, whose output is the synchronous reset of every other core flop (payload
registers have none). A core reset therefore acts only at ``core_clk`` edges:
with A1 the first edge at which the synchronizer samples ``core_rst_n`` low,
the ready outputs and ``rpt_valid`` fall after edge A1 + 1 and the core logic
is in reset from A1 + 2 (``doc/interface.rst``, Core reset), so no neighbour
sees a port change between edges. ``ahb_hresetn`` is the AHB HRESETn, released
synchronously to ``fab_clk`` by the chip and used directly as the synchronous
reset of every fabric flop, so the AHB slave leaves reset at the same edge as
its master. The core clock must run for at least four cycles while
``core_rst_n`` is low.

==============================  =========================================  =========================================
Item                            Core reset alone                           Fabric reset alone
==============================  =========================================  =========================================
``*_evt_ready``, ``rpt_valid``  fall after edge A1 + 1, an edge before    unaffected
                                the logic enters reset; ready rises
                                again at C
Events accepted, not reported   lost and counted nowhere                   unaffected, traffic goes on
Pipeline, FIFO, pointer, tags   emptied, pointer to ingress                unaffected
Filter                          both generations cleared by C              unaffected
Counters, sequence number       0                                          unaffected
Epoch number, active gen        0, generation 0                            unaffected
Core copy of CTRL, EPOCH_LEN    defaults, then the fabric's values, which  kept until the first transfer after the
                                arrive during the clear, or with the       fabric's wait, which carries the defaults
                                fabric's first transfer after a fabric     or whatever software has written since
                                reset that ended shortly before C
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

A clock gate sits early in the clock tree, so its enable must arrive well
before the registers' mean clock arrival. The event valid inputs, with 425 and
470 ps of their 941 ps already spent outside, cannot make that, so the input
buffer entries are gated by flops alone: the free entry at the write pointer
loads the port's data at every edge while ready is high, whether or not an
event is handed over, and the write pointer and the entry count move only on
a handshake.

The synchronizers are ``u_core_reset`` (two flops, not scanned) and one ``rse_sync`` on each of the four handshake signals and the
clear level. Every other flop uses a synchronous reset or none, so every other
flop can be a scan flop.

There are eight scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold
the core flops (about 6,800, so about 970 each) and chain 7 holds the fabric
flops alone (about 330). No chain crosses domains, and no chain ends on a
synchronizer's first stage. Flops are swapped to ``SDFHx*`` cells by an odb
script before placement, since ``scan_replace`` fails on ASAP7, and stitched by
location after global placement. Once the clock tree is built, each domain's
chains are stitched again in the order of a depth-first walk of the tree, leaf
by leaf, so that most chain neighbours share a leaf buffer and their shift path
needs no hold buffer (see `Clock tree and hold repair`_). ASAP7 scan flops have
only QN, so the chains invert. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` and
``test_mode`` at 1, and a load takes about 970 shifts (9.7 us). ``test_mode``
makes ``core_rst_n`` drive the core's synchronous reset directly, around its
synchronizer.


Floorplan
=========

Outline
-------

The outline is a 1.5:1 rectangle, long east-west, sized at 50% utilization
from synthesis and fixed at RTL freeze. The floorplan script takes the
synthesized cell area, counts every flop at the size of the scan flop that
replaces it (``SDFHx1``, 0.3645 um2, for ``DFFHQNx1``, 0.2916 um2), adds the
macros and divides by 0.50. It builds the die from whole sites and row pairs
as 0.81N x 0.54N um, with the core 1.08 um inside it on the west and east and
2.16 um on the north and south (which puts the south edge of the core, and the
FIFO macros' pins, on the M4 track pitch), and takes the smallest N that gives
the area.

The figures below come from ``make synth`` and ``make place``. The two runs at
depth 8 are the first synthesis and placement, made just before the window
was moved to the ``dec`` edge. The run at depth 12 is ``make synth`` on the
present RTL. Cell counts exclude macros and taps, and the placed cell area
counts the scan flops.

====================  ======  ======  ======  ===========  ===========  ==========================
Run                   Depth   Cells   Flops   Clock gates  Cell area    Outline
                                                           (um2)
====================  ======  ======  ======  ===========  ===========  ==========================
``make synth``        8       29,376  6,931   43           4,282.9      N = 222, 179.82 x 119.88
``make place``        8       29,308  6,931   43           4,792.1      as above
``make synth``        12      29,921  7,164   47           4,394.0      N = 223, 180.63 x 120.42
====================  ======  ======  ======  ===========  ===========  ==========================

For the first synthesis, at ``WINDOW_DEPTH`` 8, the flow printed
(4,788.0 um2 of cells with scan flops + 5,430.7 um2 of macros) / 0.50 =
20,437 um2. The smallest N is 222, which gives a die of 179.82 x 119.88 um and
a core of 177.66 x 115.56 um (20,530 um2, 49.8%). The placed design so far has
this outline. At the default depth of 12 the same rule needs
(4,916.2 + 5,430.7) / 0.50 = 20,694 um2 and gives N = 223, a die of
180.63 x 120.42 um and a core of 178.47 x 116.10 um (20,720 um2, 49.9%), which
is what ``make floorplan`` builds from the present RTL. The RTL is frozen
with the input buffer gated by flops alone (29,765 synthesized cells), whose
area gives the same N = 223, and the outline is fixed there: a die of
180.63 x 120.42 um (21,751 um2) with a core of 178.47 x 116.10 um
(20,720 um2). The flow now takes it from its settings (``RSE_OUTLINE``)
instead of deriving it.

The planned size is therefore the measured count, about 30,000 cells, and
not the 50,000 placed cells that the requirements name. Before the first
synthesis we had estimated 34,000 synthesized cells, to be brought near 50,000
by placement buffers, hold buffers, the clock tree and scan, but that estimate
was high and ASAP7 synthesis found fewer cells. Placement ended 68 cells below
synthesis, and the clock tree and hold buffers are not in these counts yet.
Nothing is padded or cut to reach 50,000.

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
where they meet the macros' horizontal M4 power pins), horizontal M6 straps
and vertical minimum-width M7 straps on free tracks. Vias stack from M1 to M5
at every rail and strap crossing, and their M2 to M4 pieces are the only
supply metal on those layers. Power enters only on M7, at feed sites
on a 35 um lattice for each rail. The VDD lattice passes through the die
centre, and the VSS sites lie in the same columns, offset by 17.5 um in y. A
feed site's block pins are the rail's M7 strap segments inside a 7 x 7 um
square, and these pins are the M7 feed-point list of the hand-off. The outline
gives 15 VDD sites (5 columns by 3 rows) and 20 VSS sites (5 by 4). The square
is 7 um rather than 8 um so that the top VSS row (y = 112.71 um, 5.55 um from
the core's top edge) still lies under the M7 straps, which end at the last M6
strap crossing, y = 116.51 um.

======  ===========  ===========  ==========================  =============================
Layer   Width (um)   Pitch per    Placement                   Effective sheet resistance of
                     rail (um)                                one rail (ohm/sq)
======  ===========  ===========  ==========================  =============================
M1      0.018        0.54         follow-pin rails            70.4 ohm/um along an M1 rail
M5      0.216        1.920        VDD and VSS 0.288 apart     4.05 (vertical)
M6      0.288        2.048        VDD and VSS 0.384 apart     2.70 (horizontal)
M7      0.032        0.768        VDD on track 12m + 1, VSS   9.61 (vertical)
                                  on track 12m + 2
======  ===========  ===========  ==========================  =============================

Per 12 M7 tracks, four are reserved, two carry power and six are free for
signals. The straps take 22.5% of M5 and 28% of M6.

The kit's generated V1 arrays have only 2 nm of M2 past their outer cuts,
while the deck wants 5 nm of M2 end cap before another cut may come within
30 nm of a cut's corner (V1.S.3). The router knows only the plain 18 nm cut
spacing, so each stack's V1 array is drawn with 7 nm of M2 past its outer
cuts, still inside the 216 nm strap. Without those caps signoff-base3 had
121 V1.S.3 markers, and a V1 keep-out around each stack did not route
(runs/pdn-3.rst).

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
top level's share and is not part of this figure, so the block should leave
part of the 2.5% unused.

The specification's figures are 3.0 mW per filter macro and 2.0 mW per FIFO
macro, 56 mW in all. Sign-off counts each macro at its Liberty power and adds
the specification's figure on top. The kit's register-file views carry 1.345
pJ on each edge of both clock pins and 129 uW of leakage, which is 5.84 mW a
macro at 1.0625 GHz whether or not it is accessed. A filter macro then draws
8.84 mW and a FIFO macro 7.84 mW. With the logic of the routed design (18.5
mW in the power run of runs/pdn-2.rst, clock tree included) the load is 191
mW (273 mA), and the grid is sized for that. The sixteen filter macros draw 202
mA, 22.8 uA/um2 over the 8,849 um2 of the array and 45 uA/um2 over a macro's
own area.

Derivation
----------

A feed site drains roughly a disc of the lattice cell's area, radius
a = L / sqrt(pi) for a lattice pitch L, and takes the current in through its
own square, equivalent to a disc of r0 = 7 / sqrt(pi) = 3.9 um. For a uniform
sheet R and load J the drop from the site to the disc's rim is

``V = (J R / 2) (a^2 ln(a / r0) - (a^2 - r0^2) / 2)``

which is J R x 587 um2 at L = 50 um and J R x 220 um2 at L = 35 um. The
straps above give 2.85 ohm/sq vertically (M5 and M7 in parallel) and 2.70
horizontally. Over the array (J = 22.8 uA/um2) the 50 um lattice gives about
37 mV, twice the limit, and the 35 um lattice about 14 mV. Making the straps
denser instead was tried and failed (runs/pdn-2.rst). Over the macros the
routes have no horizontal layer but M6, and every grid that gave M6 more than
its 28% share overflowed at global route. M7 on every free track and a second
M5 pair over each macro routed, but still gave 2.56% and cost 46 ps of setup
at global route.

Estimate
--------

The grid was judged by OpenROAD's static solver on the placed design, with
sign-off's per-instance powers of the workload and its layer and cut
resistances (those above, V6 8.2 ohm a cut), fed at the feed-site pins as
ideal sources (runs/pdn-2.rst). The solver therefore includes the feed vias,
the via stacks and the macros' M4 pins that the disc formula leaves out.
These figures ran about 0.1 points under sign-off's on the routed database.

==============================================  ===========  ===========
Grid and feed sites                             VDD (%)      VSS (%)
==============================================  ===========  ===========
Straps above, 50 um lattice (signoff-base3)     3.81         3.67
Straps above, 35 um lattice                     1.69         1.66
==============================================  ===========  ===========

Making one layer ideal on the 50 um lattice showed where the drop lay: M6
held more than half of it, and the macros' own M4 pins about 0.7 points,
because each macro takes its whole current in through them. The worst points
are the macros furthest from a feed site. The figures rest on the macros'
typical-only views and on the kit's placeholder macro power, so they are
estimates.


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
     - 14-bit compares over 12 window entries and 2 stages, OR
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

Placed timing (``make place`` at depth 8, placement parasitics, SS with 5% OCV
and the macros derated by 10%) gives a worst ``core_clk`` setup slack of
+90 ps, on the acceptance tag in ``rse_merge``, with the FIFO count next at
+95 ps. The worst ``h1`` endpoint has +131 ps. These figures rest on placement
parasitics and the typical-only macro view, so they are estimates until the
routed run.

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


Clock tree and hold repair
==========================

The tree is built from ``BUFx12`` cells without the tree builder's dummy
loads. A leaf buffer whose flops' centre lies more than 12 um away is moved
there, so that the long wire carries one buffer input: a last level left 30 um
from its eight flops gave 116 ps of clock slew at TT once routed (signoff-d1).
Each leaf buffer then drives about nine flops within a few microns, and is
resized to ``BUFx5`` before timing repair. Hold is repaired to zero slack
after the tree and again at global route, and setup to 20 ps. Detailed
routing then takes up to 16 ps of hold slack at FF and 28 ps at SS from a few
hundred endpoints, so a timing ECO on the routed database (``mk/eco.mk``)
repairs every endpoint below 2 ps of hold (register files below 6 ps) and
below 35 ps of setup by sizing alone, legalizes only the new and resized
cells and routes every signal net again from its guides. That routing itself
moved one hold endpoint by 1.2 ps and the tag compare into
``u_merge.sel_event``, whose nets fan out to 57 loads, by 14 ps (signoff-d1),
which the two margins cover.

Each register file takes its clock from a ``BUFx12`` of its own beside its
clock pins. The register files hold a write for 55 ps with the derate, and a
flop's clock to output is about 35 ps at FF, so the buffer hangs on the
ungated tree net that brings the clock pins closest to 70 ps ahead of the
mean register arrival at SS (about 40 ps at FF). The first choice assumes
30 ps for the buffer and its input wire. They took 55 to 65 ps, so up to
release 1.1's first routed runs the pins came only about 16 ps ahead at FF,
and the register files' inputs were the largest class of hold misses at the
tree (272 endpoints below zero, 1,147 below 20 ps). The tree step now hooks
each buffer again on the delay measured from the tree net's driver, in three
rounds, and moves it only for a gain of at least 5 ps, since each net's own
wire changes the delay. The tree nets' arrivals are discrete, so the pins land
47 to 74 ps ahead at SS, and the register-file misses at the tree fell to
none below zero (239 below 20 ps). The price is setup into the register
files and hold from their read data. Read in OpenSTA with the flow's
constraints and the routed parasitics, the worst setup into a register file
at SS went from 100 ps (signoff-d1) to 80 ps (signoff-e2), and the worst hold
from read data at FF from 150 to 130 ps.

At release 1.0 about two scan links in three crossed leaves, and with a 15 ps
hold margin the repair placed 6,047 hold buffers, about one for each scan
link. The tree step now reports its hold endpoints by class. On the released
placement the classes were as follows (endpoints below 15 ps at FF, before
repair):

==========================  ===========  =============================
Class                       Release 1.0  Chains stitched in tree order
==========================  ===========  =============================
Scan link across leaves     3,825        323
Scan link under one leaf    35           212
Event and AHB input ports   877          876
Register file inputs        929          920
Functional paths            1,575        1,508
==========================  ===========  =============================

Within one leaf the whole clock path is common, so only the leaf's own wire
and the flop's hold time count, and every such link had at least 10 ps. A link
between leaves sees the skew and the 5% derates of both branches below their
divergence. The misses left at zero slack are the event inputs into the gated
input-buffer entries (about 640, whose tree arrives up to 45 ps after the
mean), the register files' data and mask inputs, which need 55 ps of hold,
and paths between gated branches of the input stage.

Release targets
---------------

Release 1.1 keeps the RTL, the outline and the locked limits of release 1.0 and
recovers power and area in the tree and the hold repair. Its own targets are
checked in ``make signoff``, the first four as goals of the sign-off
configuration and the last by ``check_release_targets``:

==============================  ==========  ===========
Figure                          1.0         1.1 target
==============================  ==========  ===========
``cell_area_um2``               5,832.7     5,400
``clock_power_mw``              5.55        4.0
``power_mw - macro_power_mw``   18.4        16.5
``setup_slack_ns`` at SS        0.0309      0.020
Hold-repair cells               6,047       1,500
==============================  ==========  ===========

A hold buffer (``HB4xp67``) takes 0.102 um2, so the 4,500 buffers that the
tree-order chains and the zero margin save are worth about 460 um2, which
brings 5,832.7 um2 under 5,400. The leaf buffers drew 3.4 mW of the 5.55 mW of
clock power at release 1.0 (2.0 mW internal, 1.35 mW into their loads). A
``BUFx5`` takes 0.49 units of internal energy a transition against 1.13 for a
``BUFx12``, with half its input capacitance, and the dummy loads drew 0.21 mW,
so the tree can save about 1.5 mW. That saving and 0.5 mW of the hold buffers
take the power outside the register files from 18.4 to about 16.4 mW. The
setup target keeps two thirds of the released margin, so that the recovery
does not spend it. The 1,500 hold cells leave room over the roughly 1,200
that the tree and global-route repairs placed on the released placement.
Run signoff-e1 met each target: 5,217.1 um2, 3.83 mW, 16.37 mW, +53.1 ps and
1,342 hold cells (runs/signoff-e1.rst).

ECO 1: CTRL.REPORT_ALL
======================

ECO 1 adds CTRL bit 2, REPORT_ALL, after hand-off. With the bit set, a hit is
reported as a miss would be, while the filter is updated as before, so
software can measure the false-positive rate and load the report path at the
full event rate without clearing the filter. The behaviour at the ports is
specified in the interface description (CTRL, ECO 1).

The frozen design is release 1.1. Its RTL, testbench, constraints and flow
scripts stay as they are, so ``make`` still rebuilds its database. The change
is a patch in ``eco/eco1`` that ``make eco1`` applies to a copy under
``build/eco1/src``:

* ``rse_ahb_regs`` keeps three CTRL bits and reads them back.
* ``rse_cdc`` carries a 35-bit configuration bundle, and the core's copy of
  CTRL has three bits, reset to 0b011 and captured like the others.
* ``rse_filter_test`` forms ``dec_report = dec_insert | (dec_valid &
  report_all)`` in the dec cycle. The report stage and the REPORTS and
  SUPPRESSED increments take ``dec_report``. The filter update, the window
  and the one-cycle loop still take ``dec_insert`` alone.

One lookup reads the core's copy once, in its dec cycle, so its report and its
counters see the same value. The change asks that each lookup take the bit
at its decision (dec, G + 4). The patch and the bench's model read this as the
value that the core's copy holds during the lookup's dec cycle, which is the
cycle whose closing edge registers the insert decision: a lookup that enters
dec at the edge where the copy captures a new CTRL value takes the new value.
The bench's capture run pins that edge, since it writes EG_EN with the inverse
of the bit so that the idle egress port shows the capture, and fails when the
hits next to it take another value. The toggle runs in mid-traffic accept any
single switch in grant order within the crossing bound. A reading one edge
later would also meet the change's wording and would fail the capture run.

How the ECO is made
-------------------

The patched RTL is synthesized by the frozen synthesis step. The script
``scripts/eco_cones.py`` simulates the frozen and the patched netlists on the
same 8,192 random register, port and macro values, with most vectors biased
towards all ones or all zeros so that counter carries toggle. A compare point
is changed when its values differ, when it is new, or when a new register
reaches it. Compare points are register inputs, clock-gate enables, macro
inputs and outputs. The fan-in cone of every changed point is imported from
the patched netlist, back to registers, ports, macro outputs and nets that keep
their RTL name and value in both netlists. The equivalence check of the ECO's
sign-off proves the result against the patched netlist, so a point that the
simulation missed would fail there.

The patch changes 134 compare points on the current synthesis:

==========================================  =====
Compare point                               Count
==========================================  =====
New registers (CTRL bit 2, bundle bit 34,    3
core copy of bit 2)
REPORTS and SUPPRESSED counter bits         96
Report sequence number                      32
Report valid (``fmt_valid``)                1
Report word clock-gate enable               1
``ahb_hrdata[2]``                           1
==========================================  =====

Their cones hold 494 cells from 188 leaves. The stage ``flow/rse_eco1.tcl``
then works on the routed release 1.1 database:

#. The three registers take the master, clock net and scan enable of a
   frozen register of the same clock net in the patched netlist. The bundle
   bit therefore sits on the gated branch of ``u_cdc.config_clk``, and each
   register enters its neighbour's chain just after it.
#. The cone cells are created, each compare point is moved onto its new
   cone, and logic that lost its last load is removed.
#. New cells start at the mean place of the cells they connect to. Fill
   within 4 um is taken out, every frozen cell is locked, and the legalizer
   puts the new cells on free sites.
#. The changed nets lose their wiring and are routed in a session of their
   own (``flow/rse_eco1_route.sh``), from a DEF in which every other routed
   net has left the design and its wiring stands as blockages, with M2 to M6
   for signals and M4 to M6 for clocks. The blockages are the wiring merged
   along each track: the router checks each blockage rectangle on its own,
   and a via pad or wire piece that ends inside the same wire showed it line
   ends and corners that the wire does not have. Each round's wiring is
   spliced into the working DEF. Where the router cannot clear a violation,
   the next round routes again only the nets whose wiring lies within
   0.2 um of one against held wiring, or within 0.4 um of one between routed
   nets, the ECO's and frozen nets alike; every other net keeps its wiring,
   so each round works on a smaller region. The nets of hold-critical frozen
   paths (below 10 ps at FF in release 1.1) stay held for five rounds, with
   the other nets within 0.4 um of a violation that they touch released in
   their place. Frozen clock nets are never routed again, so that the
   tree's skew stays as it was, and neither are held nets with M7 wiring,
   since the abstract draws M7 as the real shapes and a net routed again
   comes out on M2 to M6. Held nets whose M1 or M2 wiring touches a
   new cell's pins or obstructions are routed with the changed nets, and
   any shape of a round's nets that touches held wiring counts as a
   violation, since the router left such shorts unreported. Up to ten rounds; the last must end clean. Routing the
   changed nets in place on the routed database was tried first: the global
   router then wrote guides for every net, and the detailed router stopped on
   pins of untouched registers without an access point (DRT-1231); held nets
   kept as special nets stopped the detailed router in its net import.
#. The routed DEF is extracted in a session of its own
   (``flow/rse_eco1_extract.tcl``): the extractor orders every net's wiring
   anew in the database that it reads, and a DEF written after it had lost
   the router's patch rectangles on every net.
#. With those parasitics, setup and hold are repaired on the new logic
   only (``flow/rse_eco1_repair.tcl``). A new cell on a path below the
   35 ps setup margin at SS takes the SLVT twin of its master, which has
   the same footprint and pins, so no cell moves and no wire changes. An
   endpoint below 1 ps at FF (release 1.1 had 1.1 ps at least), or below
   the 5 ps hold margin on a path through a new cell, gets a delay cell (``HB1xp67``) in front of its pin
   where its setup slack leaves 60 ps. Frozen paths that pass keep their
   cells. The resizer's ``repair_timing`` was tried first and stopped on
   this database, which has detailed wiring and no global routing: in its
   buffering (a crash in the global router's ``getPinGridPositions``) and in
   every cell swap (a crash in the router's database callback), with
   placement parasitics as well. The delay cells are legalized, and their
   nets are routed in rounds the same way around the first step's wiring.
#. The final DEF's pins are put in the order of the start database's ports
   (``eco_route_def.py pins``): a database read from a DEF creates its ports
   in the DEF's order, which lists VDD and VSS first, and the abstract lists
   its pins in the database's order.
#. Fill goes back into the gaps, and the flow's final report extracts the
   database and writes the netlist, SPEF and GDS.

The stage writes every instance that it adds or removes, with its reason, to
``eco1_changes.tsv``. The sign-off configuration ``signoff/rse_eco1.toml``
takes the frozen table written from that list (``signoff/rse_eco1_frozen.toml``).

Targets of ECO 1
----------------

The targets below were derived before the ECO's first routed run. The
release 1.1 targets (Release targets) still hold on the ECO database, with
the hold-repair cells counted by ``check_release_targets`` on its netlist.

======================  ==========
Figure                  Target
======================  ==========
``cells_moved``         0
``cells_added``         650
``nets_rerouted``       1,650
Abstract (LEF)          equal to release 1.1's
======================  ==========

``cells_added`` allows the 494 cone cells and the 3 registers, one hold or
repair cell for each of the 134 changed endpoints and 19 more for slew and
setup buffers, 650 in all. The frozen clock tree needs no new buffer, since
each new register adds one load to an existing leaf net. ``nets_rerouted``
allows one net for each of the 650 added cells, the 188 leaf nets and 134
compare-point nets whose loads change, 9 clock, scan-enable and scan nets of
the new registers, and one neighbour for each added cell that the router may
have to move, about 1,630, rounded to 1,650. ``cells_moved`` is zero because
every frozen cell is locked while the new cells are legalized. The abstract
must stay equal, because a new M7 wire on a free track would draw a new
obstruction in it.

Run signoff-i1 met every target above but the abstract: 531 cells added,
0 moved, 1,520 nets rerouted. Its abstract has release 1.1's header, pins
and M1, and 583 of its 585 M7 obstructions with none new, but M2 to M6
differ: the abstract draws each wire there as its own bloated shape, and
the wiring of the removed cells' nets goes with them. The miss stands in
``signoff/pending`` (runs/eco1-1.rst, attempts 8 and 9).

Tests of ECO 1
--------------

The bench patch adds one run, ``test=report_all`` (interface, REPORT_ALL;
review E1 and E6). Faults planted in copies of the patched RTL were caught
by it, except two that the ports cannot show: a hit that
also inserts under REPORT_ALL (its bits are already set, and its window
entry repeats them), and the one-cycle same-word loop qualified by
``dec_report`` in place of ``dec_insert`` (it then forwards a hit's bits,
which the word already holds). Both stay listed here as weaknesses of the
bench; the equivalence check of the ECO's sign-off compares the layout with
the patched RTL's synthesis, not with the specification.

ECO 2: core reset synchronized on assertion
===========================================

ECO 2 makes the core reset act only at ``core_clk`` edges. The event ports'
ready outputs and ``rpt_valid`` are sampled by the neighbours' own
``core_clk`` flops, which a core reset of this block does not reset, so they
must never change between edges. The first flop of ``u_core_reset`` now
samples ``core_rst_n`` at its D pin, for assertion and release alike, the
second takes the first, and neither has an asynchronous reset. The ports fall
after edge A1 + 1 and the core logic is in reset from A1 + 2, as specified in
the interface description (Core reset). The release is as before, so
C = E1 + 130 holds.

The frozen design is release 1.2, ECO 1's database. Its sources stay as they
are. The change is a patch set in ``eco/eco2`` that ``make eco2`` applies to a
copy under ``build/eco2/src``, after ECO 1's patches:

* ``rse_reset_sync`` has two plain flops, ``meta`` taking ``rst_n_in`` and
  ``synced`` taking ``meta``. The test-mode bypass is unchanged.
* In ``func.sdc`` the pin is still bounded to one core period with no hold
  check, now because the first flop is a synchronizer. It also gets a zero
  input delay against ``core_clk``, since OpenSTA's ``check_setup`` counts
  the first flop's D, reached only from an unclocked input, as an
  unconstrained endpoint of the hand-off constraints. ``shift.sdc`` drops
  the false path to the flops' reset pins, which no longer see the pin. The
  pin reaches the first flop's D as data there, timed like any shift input.
* The bench's model enters reset at A1 + 2, accepts handshakes at A1 and
  A1 + 1, and counts the stale window from A1 + 2. ``test=core_reset``
  gains ten resets at five phases of the clock (Verification). The bench
  has twelve runs, the command's limit, so the new resets join that run.

How ECO 2 is made
-----------------

The change needs no new cell. Each synchronizer flop is a ``DFFASRHQNx1``
whose set pin holds a tie-high cell of its own, and the first flop's D pin
holds another. The stage ``flow/rse_eco2.tcl`` moves the first flop's D pin to
the ``core_rst_n`` net that fed both reset pins (after the port's input buffer
and two hold buffers that release 1.1 added for the reset pins' removal
check), moves its reset pin to the tie-high net that its D pin left, and moves
the second flop's reset pin to its set pin's tie-high net. A flop with both
asynchronous pins held high is a plain flop, so every cell keeps its master
and place. The three rewired nets lose their wiring and are routed in one
session around the held wiring of every other net, as in ECO 1
(``flow/rse_eco2_route.sh``), and the step fails on any violation. The routed
DEF is extracted, and ``flow/rse_eco2_timing.tcl`` reports the paths through
the synchronizer and fails on any setup or hold miss at SS or FF, since there
is no cell to repair with. The pins are put back in the start database's
order, and the flow's final report writes the netlist, SPEF and GDS.

The sign-off configuration ``signoff/rse_eco2.toml`` reads the patched
constraints and the patched RTL's synthesis. Its equivalence check compares
the layout's ``DFFASRHQNx1`` cells with the plain flops that synthesis makes
of the patched RTL. Its frozen table keeps the placement and the base layers
(every cell, fill included, in its place) against release 1.2's database.

Targets of ECO 2
----------------

The targets below were derived before the ECO's first routed run. The release
1.1 targets (Release targets) still hold on the ECO database.

======================================  ========================================
Figure                                  Target
======================================  ========================================
``cells_added``, ``cells_removed``      0
``cells_resized``, ``cells_moved``      0
``nets_rerouted``                       3
Abstract (LEF)                          header, pins, M1 and M7 equal to
                                        release 1.2's
======================================  ========================================

Only the three rewired nets may be routed again. They join pins of two
adjacent flops, their tie cells, the reset net's last hold buffer and the
test-mode gate, and are routed on M2 to M6, so M7 and the pins of the abstract
keep release 1.2's shapes. M2 to M6 of the abstract draw each wire as its own
shape (Targets of ECO 1), so the three nets' new wiring may change them.

Run signoff-j2 met every target: 0 cells added, removed, resized or moved,
3 nets rerouted, and an abstract equal to release 1.2's byte for byte, M2 to
M6 included (runs/eco2-1.rst, runs/signoff-j2.rst). Why the new wiring
leaves M2 to M6 of the abstract unchanged was not examined.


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
       by four lookups at chosen distances from one and both pipelines,
       streams in which every lookup reads one word of one macro while the
       inserts wait in the retry registers, flows inserted late in an epoch
       and probed after the next sweep of their generation, lookups granted in
       the last cycles of an epoch, and dense collisions in a small index
       space with report stalls.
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
       swap after the clear. Then ten more with ``core_rst_n`` lowered at five
       offsets between two edges (10 ps before an edge to 1 ps after one)
       during full traffic on both ports with a report taken at every edge:
       handshakes at A1 and A1 + 1 must complete and none may happen from
       A1 + 2 to E1 + 1 (ECO 2). In every run, a change of ``*_evt_ready`` or
       ``rpt_valid`` away from a rising ``core_clk`` edge is an error.
   * - ``test=fabric_reset``
     - The register map and the AHB-Lite rules during traffic, and five fabric
       resets of 2 to 6 ``fab_clk`` cycles, one of them meeting a write's data
       phase, each followed by a write and its read-back in the first cycle
       after release.
   * - ``test=crossing_reset``
     - A one-cycle ``ahb_hresetn`` pulse at every fabric-cycle offset of a
       snapshot transfer and of a configuration transfer, and a core reset at
       every core-cycle offset of each, found from the port timing. Every
       fabric cycle reads a register, and each group ends with the counters,
       EPOCH, STATUS, CTRL and EPOCH_LEN read back. Last, a fabric reset held
       through the core's configuration wait, after which the core must still
       hold the reset configuration.
   * - ``test=random``, seeds 1 to 4
     - Six phases of random traffic, ``rpt_ready`` rates and register writes.
   * - ``make sim-depths``
     - ``test=workload`` at ``WINDOW_DEPTH`` 6 and 12.

The sign-off command's mutant check catches 30 of its 30 general mutants and
17 of its 20 in control logic with these runs. The bench may not reach inside
the design, so it cannot preset a counter or watch the window's entries, and
three mutants survive:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Change
     - Why the ports do not show it
   * - 94
     - ``rse_ahb_regs.sv``, the SUPPRESSED_LO read no longer latches
       SUPPRESSED_HI
     - SUPPRESSED_HI then reads 0 once SUPPRESSED passes 2^32. The counter
       rises by at most 2 a core cycle, so that takes 2^31 cycles (about 2 s
       of operation), far beyond a simulation. Every run checks that the HI
       registers read 0 below 2^32.
   * - 103
     - ``rse_window.sv``, the pointer's wrap compare held at 1
     - The pointer stays at entry 0, so the window holds only the newest
       insert. With the present pipeline only the newest entry (lookup M - 3)
       can change an outcome, and the older entries repeat bits that a macro
       or a retry register already holds.
   * - 105
     - ``rse_window.sv``, bit 1 of the pointer's increment inverted
     - The pointer runs 0, 3, 6, 5, 4, 7, 10, 9, 8, 11, so entries 1 and 2
       are never written, while the newest entry is still written correctly.
       The reason is the same as for 103.

Scan shift through every chain and the four-state check that no control
output is unknown after reset are separate simulations, not part of this
testbench, and the physical design has its own checks. The design review
table in ``doc/design_review.rst`` names the run that covers each finding.

Model checking
--------------

``make model`` checks two Murphi models with rumur, outside CI: the filter
pipeline cycle by cycle (``model/filter.m``) and one four-phase crossing
(``model/crossing.m``). Each checker is compiled with ``-O2 -mcx16``, runs with
four threads under a 300 s limit, and fails the target when it reports an
error, runs out of time or cannot run.

===============  ====================  ===========  =============
Model            States                Rules fired  Time
===============  ====================  ===========  =============
``filter.m``     20,757,694            63,530,694   114 s
``crossing.m``   1,300                 4,614        below 1 s
===============  ====================  ===========  =============

The filter model has two start states, checked separately so that their state
spaces add rather than multiply. The first holds the two input stages with
their buffers, ``h1``, ``head``, the acceptance tags, the ready flops, the grant
and merge rules with the pointer, the clear after reset and the credit check
as a free grant stall. It checks that every grant takes the oldest waiting
event (for a merge, the reported copy is the oldest), that ties go to ingress
first and then alternate, that the heads are never 8 or more accepting edges
apart, that no input buffer overflows, and that no head loses more than 4
unstalled edges. The second holds the lookup pipeline from ``ra`` to ``wq``, one
macro per generation with its retry register, the window, the epoch
controller, the sweeper and the clear after reset, driven by a free stream of
granted lookups with bubbles, which includes every stream the input stages can
give. Each lookup carries the result of a sequential filter in grant order,
emptied at each swap. The model fails on a lost insert, a stale hit, an insert
or sweeper write that meets a read of its word, the sweeper and an insert on
one write port, an insert still in a retry register when the sweep reaches it,
a read of an unwritten word, and a window entry that survives the start of its
generation's sweep. A core reset can come at any edge in both parts.

The crossing model holds one sender with its request, acknowledge synchronizer
and bundle, and one receiver with its request synchronizer, acknowledge and
capture. Each rule firing is one edge of one clock, so the interleavings give
every clock ratio, and either side can reset in every state. It fails on the
capture of a mixed or unwritten bundle, on a request or acknowledge that the
other side does not expect outside the settling after a reset, and on a state
from which the sender's current bundle is never captured again.

Each model was seen to fail on a copy with one rule removed, for example the
window invalidation, the generation compare, the retry OR, the sweeper one
edge early, round robin without tags, or the receiver's wait. The same runs
give the limits stated elsewhere in this document. The sweeper start of
`Epochs, swap and sweep`_ fails one edge earlier, a head distance bound of 6
fails (see `Grant and merge rules`_), and the waits of `Counters and
crossings`_ fail at two edges. With the stage matches taken without the
decisions of the lookups they match, the filter model passes with the same
state count, which is the basis of the note on the one-cycle loop.

The decisions that the models needed are the following. Ready is set when the
input buffer holds at most one entry after the edge, whether or not it pops at
the next. A forward match needs the same generation and the same full index.
Each wait after a reset is counted in edges of the other side's clock, and
three is the least that holds (two fails). The sweeper, the clear and the
insert path never need one write port at the same edge, so the RTL has no
priority between them.

The filter model leaves out the following:

* Sizes. The input stages see two message values, which give every pattern of
  equal and different heads. The pipeline has one hash, five messages and one
  macro per generation of two words of three bits. Four hashes only add an
  AND of independent results, the split of a partition into two macros is
  address decoding, and five messages are the fewest that give five
  back-to-back misses on alternating words.
* The window depth. The window has two entries. Every valid entry is an insert
  of the current epoch, so a deeper window only forwards bits that are already
  set, and a window holding a whole epoch would hide faults in the macro and
  retry paths. The model pushes the window one edge after ``dec`` and compares
  with the lookup in ``dec`` instead. Both arrangements cover M - 3 alike.
* The split start states. The two parts meet only in the grant stream, and
  checked together they would reach about 10^11 states.
* ``sel``, which only delays a grant. The model grants into ``ra`` and places
  its swap one edge later, at S + 1. Its sweeper writes its first word at
  S + 8, one edge earlier than the RTL.
* The epoch floor, scaled to 9 edges for a sweep of two words.
* The counters, the report path, the FIFO and its credit (a grant bubble,
  which the free stream contains), payload, the epoch number, the CTRL enables,
  clock gating, scan and the transport stages.

The crossing model leaves out the following:

* The second crossing and the clear level. The two crossings share nothing but
  the resets, and the clear level is a single synchronized level.
* The crossing bound of 64 core cycles, which needs real time.
* Its timing assumptions. A bundle is assumed to settle within one period of
  either clock, which the one-core-period maximum delay on crossing paths
  gives, and a level that changes at an edge is seen at that edge or the next,
  which covers the first synchronizer flop resolving either way. A held reset
  is the same state repeated.


References
==========

* D. C. Lee, S. J. Harper, P. M. Athanas and S. F. Midkiff, "A Stream-based
  Reconfigurable Router Prototype", sections 5 and 6.
* D. E. Taylor, J. S. Turner, J. W. Lockwood and E. L. Horta, "Dynamic
  hardware plugins: exploiting reconfigurable hardware for high-performance
  programmable routers", Computer Networks 38 (2002), section 5.1.3.
* L. Sekanina, "Towards Evolvable IP Cores for FPGAs", section 4.2.

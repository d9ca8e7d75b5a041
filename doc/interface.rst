======================================
Goshenite-RSE interface specification
======================================

This is what the ``rse`` block shows at its ports and registers: the port list
with sides, layers and budgets, the event and report formats, the AHB register
map, the handshake timing and latencies, the resets, and the outcome of every
case where two requests meet on one address or resource. How the block works
inside, and why, is in ``doc/plan.rst``. A testbench needs both documents, and
a number given in one is not repeated in the other.

Edges are rising edges of the clock named. An event or report is *accepted at
edge A* when its valid and ready are both high at edge A. An AHB transfer's
address phase is *taken at edge F* when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are all high at ``fab_clk`` edge F.


Ports
=====

The block has one parameter, ``WINDOW_DEPTH`` (integer, default 12, legal 6 to
12). It changes no port-visible behaviour.

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with
10 fF. A port's budget is its input delay on every input and its output delay
on every output, with minimum delays of zero. In the ``shift`` mode every port
has 3.0 ns of the 10 ns period. The budgets below are those of the ``func``
mode.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 8 8 10 30

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Layer
     - Budget
     - Notes
   * - ``ig_evt_valid``
     - in
     - 1
     - core
     - west
     - M4
     - 425 ps
     - ingress event valid
   * - ``ig_evt_ready``
     - out
     - 1
     - core
     - west
     - M4
     - 425 ps
     - flop ANDed with the synchronized core reset, also a flop
   * - ``ig_evt_data``
     - in
     - 192
     - core
     - west
     - M4
     - 425 ps
     - event word
   * - ``eg_evt_valid``
     - in
     - 1
     - core
     - east
     - M4
     - 470 ps
     - egress event valid
   * - ``eg_evt_ready``
     - out
     - 1
     - core
     - east
     - M4
     - 470 ps
     - as ``ig_evt_ready``
   * - ``eg_evt_data``
     - in
     - 192
     - core
     - east
     - M4
     - 470 ps
     - event word
   * - ``rpt_valid``
     - out
     - 1
     - core
     - south
     - M5
     - 375 ps
     - flop ANDed with the synchronized core reset, also a flop
   * - ``rpt_ready``
     - in
     - 1
     - core
     - south
     - M5
     - 375 ps
     -
   * - ``rpt_data``
     - out
     - 256
     - core
     - south
     - M5
     - 375 ps
     - report word, a flop
   * - ``ahb_hsel``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1, 2, 1, 1
     - fabric
     - north
     - M5
     - 1.25 ns
     -
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - north
     - M5
     - 1.25 ns
     - bits 1:0 ignored
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - north
     - M5
     - 1.25 ns
     - ignored, every access is a word
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - north
     - M5
     - 1.25 ns
     -
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - north
     - M5
     - 1.25 ns
     - always 1
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - north
     - M5
     - 1.25 ns
     - always 0 (OKAY)
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - north
     - M5
     - 1.25 ns
     - defined only in the data phase of a read
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - M5
     -
     - 941 ps period
   * - ``core_rst_n``
     - in
     - 1
     - none
     - north
     - M5
     - 470 ps
     - active low, may change at any time, synchronized inside for assertion
       and release
   * - ``fab_clk``
     - in
     - 1
     -
     - north
     - M5
     -
     - 2.5 ns period, asynchronous to ``core_clk``
   * - ``ahb_hresetn``
     - in
     - 1
     - fabric
     - north
     - M5
     - 1.25 ns
     - active low, released synchronously to ``fab_clk``, no synchronizer inside
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - none
     - north
     - M5
     - 470 ps
     - 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - shift
     - north
     - M5
     - 470 ps
     - unread by the RTL, connected when the flow stitches the chains
   * - ``scan_out``
     - out
     - 8
     - shift
     - north
     - M5
     - 470 ps
     - tied low in the RTL, driven by the chains after stitching

The ready outputs and ``rpt_valid`` change only just after ``core_clk`` edges.
A core reset lowers them one edge before the core logic behind them enters
reset, and they stay low while it is in reset (see Core reset).


Formats
=======

Event word (``ig_evt_data``, ``eg_evt_data``):

=======  ==============  ===========================================
Bits     Field           Use
=======  ==============  ===========================================
127:0    flow key        hashed and compared
143:128  path ID         hashed and compared
147:144  latency bucket  hashed and compared
155:148  drop reason     hashed and compared
191:156  timestamp       carried to the report, never hashed
=======  ==============  ===========================================

Bits 155:128 are the state digest, and bits 155:0 are the 156-bit *message*.
Two events are *equal* when their messages are equal, whatever their
timestamps. The four indices of a message are the CRC defined in
``doc/plan.rst``, section The hash.

Report word (``rpt_data``):

=======  ========================================================================
Bits     Field
=======  ========================================================================
191:0    event word of the reported copy, as accepted
192      source of the reported copy (0 ingress, 1 egress)
193      merged, 1 when both heads carried this message and were taken together
207:194  index 0 of the message
223:208  epoch number, bits 15:0, as held in the lookup's grant cycle
255:224  report sequence number, 0 for the first report after a core reset, then
         +1 for each report, wrapping at 2^32
=======  ========================================================================


Event ports
===========

The two event ports behave alike. ``*_evt_ready`` is a registered output and
never depends on ``*_evt_valid`` in the same cycle. The block samples
``*_evt_data`` at the acceptance edge and places no other rule on the sender:
valid may fall and data may change in any cycle without a handshake.

Ready is high in the cycle after edge k when the core's copy of the port's
enable bit (CTRL) held before edge k was 1 and, at edge k, the clear after a
core reset had ended and the port's input buffer held at most one event after
the edge. A port
whose stages are all empty accepts an event at every edge. A port whose grants
have stopped accepts four more events and then holds ready low until its head
is granted. Clearing an enable bit closes the port only. The events already
accepted are processed and reported as usual.

Every accepted event becomes part of exactly one lookup, and every lookup
produces at most one report, as specified in ``doc/plan.rst``, section
Function. Events are granted in the order of the rules there, which depend
only on port timing, the enables and the report FIFO's credit.

Latency. Without contention an event accepted at edge A is granted in the
cycle ending at A + 3. If it misses, its report is loaded into the output
register at edge A + 9, so ``rpt_valid`` is high with it after A + 9 and it can
be accepted at A + 10 at the earliest. Without contention means that the
event's input stage was empty at A, the other pipeline's head did not win the
grant in that cycle, and at A + 9 the FIFO, its read in flight and the hold
register were empty and the output register was empty or handing over. A
report that has to pass through the FIFO reaches the output register at A + 11
at the earliest. The testbench's ``latency_cycles`` figure is the longest
uncontended time from A to the output register load, which is 9.


Report port
===========

``rpt_valid`` and ``rpt_data`` are registered and never depend on
``rpt_ready`` in the same cycle. Once ``rpt_valid`` is high it stays high, and
``rpt_data`` stays constant, until the report is accepted. The one exception is
a core reset, which lowers ``rpt_valid`` after edge A1 + 1 (see Core reset) and
loses the report. After an acceptance at edge k the next report may be
presented from edge k, so reports can leave at one per cycle.

Reports leave in the grant order of their lookups, none is lost, duplicated or
reordered, and only misses produce reports while CTRL.REPORT_ALL is 0 (see
REPORT_ALL below). While ``rpt_ready`` is low the block holds up to 66
reports (the output register, the hold register and 64 FIFO entries). Grants stop before that, so the event ports close instead of
losing a report.


AHB-Lite slave
==============

The slave runs on ``fab_clk`` with zero wait states. ``ahb_hreadyout`` is always
1 and ``ahb_hresp`` always 0 (OKAY), also during ``ahb_hresetn``. A transfer's
address phase is taken at edge F as defined above. NONSEQ and SEQ transfers
are treated alike, and IDLE and BUSY are ignored. ``ahb_haddr[11:2]``
selects the register. ``ahb_haddr[1:0]`` and ``ahb_hsize`` are ignored, so a
byte or halfword write writes all 32 bits from ``ahb_hwdata``.

A write takes ``ahb_hwdata`` in its data phase, the cycle after edge F, and the
register takes the new value at edge F + 1. A read returns data during its data
phase, combinationally from the address registered at F. ``ahb_hrdata`` is
defined only during the data phase of a read.

=======  =============  ======  =============  ===========================================================
Offset   Name           Access  Reset value    Contents
=======  =============  ======  =============  ===========================================================
0x000    ID             RO      0x5253_4501    block identifier
0x004    CTRL           RW      0x0000_0003    bit 0 IG_EN, bit 1 EG_EN (port enables), bit 2 REPORT_ALL
                                               (ECO 1), bits 31:3 read 0
0x008    EPOCH_LEN      RW      0x000F_4240    epoch length in core cycles, the epoch lasts
                                               max(EPOCH_LEN, 256) cycles
0x00C    STATUS         RO      0x0000_0001    bit 0 CLEAR_BUSY, bit 1 ACTIVE_GEN (equal to bit 0 of the
                                               epoch number), bits 31:2 read 0
0x010    EPOCH          RO      0x0000_0000    epoch number, bits 31:0
0x014    EVENTS_LO      RO      0x0000_0000    EVENTS bits 31:0, a read latches bits 47:32 into EVENTS_HI
0x018    EVENTS_HI      RO      0x0000_0000    EVENTS bits 47:32 latched by the last EVENTS_LO read
0x01C    REPORTS_LO     RO      0x0000_0000    as EVENTS_LO, for REPORTS
0x020    REPORTS_HI     RO      0x0000_0000    as EVENTS_HI, for REPORTS
0x024    SUPPRESSED_LO  RO      0x0000_0000    as EVENTS_LO, for SUPPRESSED
0x028    SUPPRESSED_HI  RO      0x0000_0000    as EVENTS_HI, for SUPPRESSED
=======  =============  ======  =============  ===========================================================

Other offsets read 0. Writes to RO and unmapped offsets are ignored. The reset
values of STATUS, EPOCH and the LO registers are what they read while the
fabric's view is stale (below). HI registers read 0 in bits 31:16.

The core keeps its own copy of CTRL and EPOCH_LEN, reset to the same values,
and receives the fabric's registers over a continuous crossing. STATUS, EPOCH
and the counters come from a snapshot of the core that crosses the other way
continuously. With both clocks at their functional periods, the *crossing
bound* is 64 core cycles. At other clock ratios within the limit that the
integration notes give (each frequency at least 3/16 of the other) it is 16
cycles of each clock.

* a write's value is in the core's copy within the crossing bound after the
  write lands at F + 1,
* a read returns a snapshot taken within the crossing bound before its data
  phase, except that until 16 ``fab_clk`` cycles plus the crossing bound after
  ``ahb_hresetn`` rises it may return a snapshot loaded before that reset.

Reading a counter's LO register latches the HI bits of the same snapshot
value, so LO followed by HI gives one consistent 48-bit count. EVENTS =
REPORTS + SUPPRESSED holds within every snapshot, but three separate LO reads
may come from different snapshots. Once no lookup has been in flight for the
crossing bound, every read returns the final values.

The fabric's view is *stale* from a fabric reset, and while the core is in
reset or clearing, until a snapshot taken after the core's clear has ended
arrives. While it is stale, STATUS reads 0x0000_0001 (CLEAR_BUSY 1,
ACTIVE_GEN 0), and EPOCH and the LO registers read 0 (so the HI registers
latch 0). STATUS.CLEAR_BUSY is the stale flag ORed with the core's clear level
as seen through its synchronizer, so it reads 1 as soon as the synchronized
level rises, one ``fab_clk`` cycle before the rest of the view turns stale.


REPORT_ALL (ECO 1)
------------------

CTRL bit 2, REPORT_ALL, came with ECO 1 and resets to 0. With the bit at 0
the block behaves as before the ECO. With the bit at 1 every lookup is
reported: a hit produces the report that a miss would, with the same word
format, sequence number, grant order and latency, and the counters move as for
a miss (REPORTS + 1, SUPPRESSED + n - 1 for a lookup of n events). Misses are
unchanged. The filter is updated exactly as with the bit at 0, so a hit writes
no bits and takes no window entry, and clearing the bit resumes suppression at
once with the filter warm. EVENTS = REPORTS + SUPPRESSED still holds at every
edge, and the credit check already counts every lookup in flight, so no report
is lost.

The bit reaches the core over the configuration crossing with the other CTRL
bits. The core's copy resets to 0 on a core reset and takes the fabric's value
like the port enables. Each lookup reads the core's copy once, in its dec
cycle (G + 4), for both its report and its counters. A write lands in the
core's copy within the crossing bound, so in grant order the outcome switches
once for each write. When a fabric reset follows a write within the crossing
bound, lookups may see the old, the written and the reset value, in that
order. After a core reset, lookups after C see the fabric's value.

Resets
======

Core reset
----------

Both edges of ``core_rst_n`` pass the core reset synchronizer, two flops on
``core_clk``. Let A1 be the first ``core_clk`` edge at which its first flop
samples ``core_rst_n`` low, and E1 the first edge at which it samples
``core_rst_n`` high again. The testbench changes ``core_rst_n`` away from the
clock edge, so A1 and E1 are the next edges after the change.

The core logic is in reset at every edge from A1 + 2 to E1 + 1. ``*_evt_ready``
and ``rpt_valid`` fall just after edge A1 + 1, so no event is accepted and no
report is taken at an edge at which the core logic is in reset. Handshakes at
A1 and A1 + 1 complete as usual. An event accepted at A1 + 1 or earlier and
not yet reported is lost and counted nowhere. ``core_clk`` must run for at
least four cycles while ``core_rst_n`` is low. At power-up the three outputs
are unknown until edge A1 + 1 of the first core reset.

The core leaves reset at E1 + 2, clears both filter generations, and the clear
ends at edge

``C = E1 + 130``.

``*_evt_ready`` is high after C if the port is enabled, so the first event can
be accepted at C + 1. ``rpt_valid`` stays low until the first report after C.

After a core reset the counters, the sequence number and the epoch number are
0, generation 0 is active, the round-robin pointer names ingress and the
acceptance counter is 0. The fabric's registers keep their values. The core
captures configuration from edge E1 + 18 on, 16 edges after its logic leaves
reset, and holds the fabric's values again before C, or from the fabric's
first transfer when a fabric reset ended less than 16 ``fab_clk`` cycles plus
the crossing bound before C. The first epoch
therefore ends with a swap at C + max(EPOCH_LEN, 256), with the EPOCH_LEN that
the fabric held at least the crossing bound before C. The fabric's view is
stale within four ``fab_clk`` cycles of edge A1 + 2, and stays stale until at
most the crossing bound after C.

Fabric reset
------------

``ahb_hresetn`` is sampled at ``fab_clk`` edges. At every edge where it is low,
the fabric registers take their reset values and no address phase is taken. A
write whose data phase ends at such an edge is lost. At the first edge where
``ahb_hresetn`` is high, an address phase is taken as usual, so a transfer in
the first cycle after the reset works.

A fabric reset alone does not disturb traffic. The core keeps its copy of CTRL
and EPOCH_LEN until the fabric's first transfer after the reset, which starts
16 ``fab_clk`` cycles after ``ahb_hresetn`` rises and carries what the registers
hold then: the reset values, or whatever software has written since. The
fabric captures no snapshot during those 16 cycles either. The
fabric's view is stale until at most 16 ``fab_clk`` cycles plus the crossing
bound after ``ahb_hresetn`` rises.


Where requests meet
===================

The outcomes below follow from the rules of ``doc/plan.rst``. Where the order
is free, the testbench must accept either outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two heads, different messages, different acceptance edges
     - The older head is granted, the other waits as head and is granted in a
       later cycle. The pointer does not move.
   * - Two heads, different messages, accepted at the same edge
     - The head the pointer names is granted first and the pointer toggles.
   * - Two heads, equal messages, accepted at the same edge
     - One merged lookup. A report, if any, carries the copy the pointer names
       (its event word and source) with ``merged`` = 1, and the pointer
       toggles. EVENTS += 2. A hit adds 2 to SUPPRESSED, a miss adds 1 to
       REPORTS and 1 to SUPPRESSED.
   * - Two heads, equal messages, accepted at different edges
     - One merged lookup. The report carries the older copy with ``merged`` =
       1. The pointer does not move. Counters as above.
   * - Equal messages that are not heads in the same cycle
     - Two lookups in grant order. If the first misses, the second hits,
       however close behind it, in the same epoch.
   * - Lookups sharing a filter word, or the same bit
     - Every lookup sees the inserts of all earlier lookups of its epoch, as a
       sequential Bloom filter in grant order. An insert followed at once by a
       test of the same bit gives a hit.
   * - An insert and a read of the same macro word at one edge (different
       bits)
     - The insert waits in the macro's retry register and the read's result
       includes it. The outcome is as above. A read and a write never meet on
       one macro address, so the macro models never return X.
   * - A swap with lookups in flight
     - A lookup granted in a cycle ending at or before the swap edge S
       finishes in the old generation, and its report carries the old epoch
       number. A lookup granted later tests the newly active, empty generation
       and never sees an insert of the old epoch.
   * - The sweeper and the lookups
     - The sweeper writes only the idle generation and never meets a lookup.
   * - A full report FIFO
     - No grant while 64 - (FIFO entries) <= (lookups granted and not yet
       formatted, at most 6). No report is lost or duplicated. Each event port
       accepts until four events wait behind it, then holds ready low.
       Reports resume in order when ``rpt_ready`` rises.
   * - A read and a write of one FIFO entry
     - Never at the same edge. A report bypasses the FIFO only when the FIFO,
       its read in flight and the hold register are empty, so reports never
       overtake one another.
   * - An AHB read in the data phase right after a write to the same register
     - Returns the new value. After a write to an RO register it returns the
       register's own value.
   * - Two AHB writes to CTRL or EPOCH_LEN in quick succession
     - The register ends with the second value. Whether the core ever holds
       the first is free if the two land less than the crossing bound apart.
   * - An EPOCH_LEN write in mid-epoch
     - The current epoch keeps its length. The next epoch lasts
       max(EPOCH_LEN, 256) with the value the core holds at the swap that
       starts it. A write landing at least the crossing bound before a swap
       is used at that swap. For one landing later, use at that swap or at the
       next is free.
   * - A CTRL write
     - The port follows the new enable within the crossing bound after the
       write lands. Events accepted before then are processed.
   * - A core reset in mid-traffic
     - Handshakes go on until A1 + 1. No event is accepted and no report
       taken at an edge at which the core logic is in reset (A1 + 2 to
       E1 + 1). Events accepted and not reported are lost and counted
       nowhere. The first event can be accepted at C + 1.
   * - A fabric reset in mid-traffic
     - Traffic goes on and every report is produced as if no reset had
       happened, except that a configuration change follows the fabric's new
       register values as described under Resets.


Resets during a crossing
------------------------

Each crossing is a four-phase handshake that passes through P0 idle (request
and acknowledge low), P1 request high and not yet captured, P2 captured and
acknowledge high, and P3 request low and acknowledge still high. A reset
clears its own side's request or acknowledge and synchronizers and starts its
wait (``doc/plan.rst``, section Counters and crossings), during which that side
neither loads nor captures. It never clears a bundle.
In every case below no value is ever delivered that was not a whole bundle
loaded by the sender.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Crossing
     - Reset
     - Outcome in each phase
   * - Configuration (fabric to core)
     - fabric (sender)
     - P0: nothing is in flight. P1: the core captures the bundle loaded
       before the reset, or misses it. P2, P3: the transfer is complete. In
       every phase the next transfer starts 16 ``fab_clk`` cycles after the
       reset and carries the reset values or what software has written since.
   * - Configuration
     - core (receiver)
     - The core's copy takes the reset values. P0, P3: the fabric sees the
       acknowledge low and sends again. P1: the core captures the same bundle
       after its wait. P2: the fabric has either seen the acknowledge and
       sends again, or not, and the core captures the same bundle again. The
       core holds the fabric's values within 16 core cycles plus the crossing
       bound after leaving reset, so before C, except after a fabric reset
       that ended shortly before C (see Core reset).
   * - Snapshot (core to fabric)
     - core (sender)
     - The fabric's view becomes stale in every phase. In P1 the fabric may
       still capture the snapshot loaded before the reset, whole. The core
       sends nothing until its clear has ended, and the view clears with the
       first snapshot taken after that.
   * - Snapshot
     - fabric (receiver)
     - The view becomes stale. P0, P3: the core sees the acknowledge low and
       sends a new snapshot. P1: the fabric captures the same snapshot after
       its wait. P2: the core has either seen the acknowledge and sends a new
       snapshot, or not, and the fabric captures the same one again. The view
       clears with that capture.

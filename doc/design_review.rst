=============
Design review
=============

The plan of the block was reviewed before any design work by reviewers who had
no part in it and had only the requirements and the plan. They worked concrete
cases through it step by step, recomputed its budgets, and reported only faults
they could show with a failing case. Findings R1 to R13 come from that review,
R14 to R17 from a second reading of the plan, and R18 from the Murphi model of
the crossing. R19 to R25 come from a review of the power plan after the first
sign-off runs showed a load of 191 mW; that plan had denser straps and the 50
um feed lattice. R26 to R29 come from a review of the plan with the 35 um
lattice. E1 to E6 come from a review of ECO 1 (CTRL.REPORT_ALL) before it
was made, by a reviewer who had no part in the change and had the
requirements, the specification and the change; they are in a table of their
own below. G1 to G4 come from the same kind of review of ECO 2 (the core
reset synchronized on assertion) before its first routed run, with its
patches, stage scripts and sign-off configuration. Every finding held and the plan was fixed, except where a row
gives the reason for none. ``doc/plan.rst`` and
``doc/interface.rst`` describe the design after the fixes.

Runs named ``test=NAME`` are runs of the top-level testbench (``make sim``).
``make model`` checks the Murphi models of the filter pipeline and of the
crossing, and ``make sim-depths`` runs ``test=workload`` at ``WINDOW_DEPTH`` 6
and 12. The physical findings are covered by flow runs and by the project's
checks on the routed database. Run signoff-c2 is the sign-off of a clean
checkout (``make signoff``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Message M is inserted in generation 0 and fewer than ``WINDOW_DEPTH``
       inserts follow before two swaps make generation 0 active again. Its
       window entry still matches on the one-bit generation tag, so M is
       suppressed in an epoch that never saw it.
     - serious
     - The sweeper invalidates every window entry of a generation when it
       starts to clear that generation.
     - ``test=epoch`` (flows inserted, idle across two swaps, sent again, then
       the same with ``rpt_ready`` held low). ``test=filter`` (flows inserted
       late in an epoch, probed after the next sweep of their generation).
       ``make model``, filter model, which fails without the invalidation.
   * - R2
     - With grants stopped, egress holds E1 as head and E2 (message M) behind
       it. Ingress then accepts X, also M. On release, round robin grants X
       before E1, so X is reported and the older E2 is suppressed, and arrival
       order on one filter word is lost.
     - serious
     - The head accepted earlier is granted. Acceptance is numbered by a
       4-bit counter common to both ports and compared modulo 16, and round
       robin decides only between heads accepted at the same edge. The two
       heads are never more than 7 accepting edges apart, so the compare
       cannot wrap.
     - ``test=merge`` (a queue behind stalled grants on egress, the same
       message later on ingress). ``make model``, filter model with both
       input stages, which fails with round robin alone and with a head
       distance bound of 6.
   * - R3
     - A write whose address phase ends in the first ``fab_clk`` cycle after
       the fabric reset meets a slave still held by a two-flop reset
       synchronizer. It is answered OKAY and lost.
     - serious
     - ``ahb_hresetn`` is the AHB HRESETn, released synchronously to
       ``fab_clk`` and used without a synchronizer, so the slave leaves reset
       at the master's edge.
     - ``test=fabric_reset`` (a write and its read-back in the first cycle
       after ``ahb_hresetn`` rises, five times during traffic, and writes
       offered during the reset not taken).
   * - R4
     - A core reset while the fabric captures a snapshot resets the bundle
       flops mid-capture, and the fabric keeps a mix of old value and zero. A
       fabric reset during a configuration transfer gives the core an
       EPOCH_LEN that nobody wrote.
     - serious
     - Bundle registers have no reset and load only at the edge where their
       side raises its request. After its own reset a side waits before it
       sends or captures again (see R18 for the waits).
     - ``make model``, crossing model (a reset on either side in every state,
       no mixed or unwritten bundle, no deadlock). ``test=core_reset`` and
       ``test=fabric_reset`` (resets at several offsets into the running
       handshakes, then configuration and counters read and checked).
   * - R5
     - ``core_rst_n`` falls while ``ig_evt_valid`` and ``ig_evt_ready`` are
       high. The event is handed over at the edge where the input buffer is
       reset, so it is accepted while the logic is in reset and lost.
     - serious
     - The reset synchronizer samples both edges of ``core_rst_n``. The
       ready outputs and ``rpt_valid`` are their flops ANDed with its output,
       so they fall after edge A1 + 1, one edge before the core logic enters
       reset, and change only at ``core_clk`` edges. Events accepted before
       are lost and counted nowhere, as specified.
     - ``test=core_reset`` (valid held high on both ports through each of
       five resets, no handshake in reset, an event accepted at the first edge
       after the clear, and ten resets lowered at five offsets between edges
       during traffic with a report waiting; the three outputs change only at
       edges).
   * - R6
     - A 96 nm blockage on each reserved M7 track is wide metal to the router
       (72 nm spacing), which leaves the free tracks beside it unusable, so no
       block wire or V6 landing is legal on M7.
     - serious
     - The blockage is the top's wire itself, 32 nm wide on the track centre.
       The routed-database check uses a 48 nm band, and the abstract draws the
       real M7 shapes.
     - The routed run (``make final``) with M7 wires on free tracks and no
       router violations, and ``make check-m7-reserved``
       (``scripts/check_m7_reserved.tcl``), which ``make
       check-m7-reserved-bad`` must see fail on a shape placed in a band. On
       the first routed runs (``runs/route-b.rst``, ``runs/signoff-base1.rst``)
       M7 carried 510 um of signal wire, the router left no violation, no M7
       shape came within 48 nm of the 941 reserved centres, and the check
       failed on a copy with one wire planted 8 nm from a centre.
   * - R7
     - A report waits in the FIFO's read stage when the pointers meet, and
       the next report bypasses into the output register at the same edge. One
       overtakes or overwrites the other.
     - minor
     - A report bypasses only when the FIFO, its read in flight and the hold
       register are all empty.
     - ``test=merge`` (``rpt_ready`` at 50% and 20%), ``test=filter`` (report
       stalls among suppressed events), ``test=random`` seeds 1 to 4.
   * - R8
     - One FIFO entry is free and one lookup is past ``sel``. A check of one
       free entry per lookup past ``sel`` grants once more and the FIFO
       overflows by one or two.
     - minor
     - Grant only while the free entries exceed the lookups granted and not
       yet written, counting the one in ``sel`` and the new grant.
     - ``test=merge`` (``rpt_ready`` low with both pipelines at full rate until
       grants stop, then released, no report lost or duplicated).
   * - R9
     - With EPOCH_LEN at the old floor of 128 the real shortest epoch was 130
       to 132 cycles, so the epoch number of reports near a swap was
       mispredicted.
     - minor
     - A swap happens exactly max(EPOCH_LEN, 256) cycles after the previous
       one, and 256 covers the drain and the sweep.
     - ``test=epoch`` (EPOCH_LEN 0, 1, 255, 256, 257 and others, one write in
       each epoch and two in one, each epoch's length checked).
   * - R10
     - Two heads with equal messages accepted at different edges are merged
       and the report carries the round-robin winner, not the earlier copy.
     - minor
     - The merged report carries the copy accepted earlier, and the pointer
       decides only between equal acceptance.
     - ``test=merge`` (copies accepted at different edges, each side first
       once, source and timestamp checked). ``make model``, filter model,
       which fails when a merge reports the pointer's copy.
   * - R11
     - The CRC's first stage folds 39-bit slices, which needs six XOR2 levels
       (ASAP7 has no XOR3), not the four stated.
     - minor
     - Plan corrected to six levels at most and two in ``head``. For this
       polynomial the largest partial has 28 inputs, five levels.
     - ``make place``: placed setup at SS with 5% OCV, worst slack +90 ps
       over the design and +131 ps at the worst ``h1`` endpoint, on placement
       parasitics. Routed timing follows with the routed run.
   * - R12
     - Removing M8, M9, V7 and V8 alone leaves V9 and Pad above M7 in the
       reduced technology LEF.
     - minor
     - Every layer above M7 is removed.
     - ``make kit`` (the kit script stops if a removed layer is still named).
       ``make check-gds-layers`` (``scripts/check_gds_layers.py``) on the
       routed GDS, which ``make check-gds-layers-bad`` must see fail on a
       shape above M7. On the GDS of ``runs/signoff-base1.rst`` it found no
       shape on layers 75 to 95.
   * - R13
     - With a pending distance of 2 or 3, window entries beyond it never
       change an outcome, so raising ``WINDOW_DEPTH`` toward a cell count would
       be logic added to reach a size.
     - minor
     - The macro interface is registered on both sides in the channels, so
       lookups M - 1 to M - 4 are pending when M reads, and at most M - 1 to
       M - 6 with a transport stage each way. The window is written at the
       ``dec`` edge and is the only cover of M - 3, and with both transport
       stages it must cover inserts up to M - 5. The spare entries are the
       room for those stages. Every depth from 6 to 12 covers this, and the
       depth is 12.
     - The derivation in ``doc/plan.rst`` (Window depth). ``make sim-depths``
       (1,000 events per 1,000 cycles and a latency of 9 at depths 6 and 12).
       ``test=filter`` (the same message again at every distance from 1 to
       12, where distance 3 is seen only through the window).
   * - R14
     - A lookup reads a word at the edge where an earlier insert writes a
       different bit of it (about 1.6% of lookups when every lookup misses).
       The result rested on an old-word read during the write, which only the
       project's own macro model promised, so real macros could give random
       misses.
     - serious
     - Each filter macro has a retry register, and a write never meets a read
       of its own word. The bit select ORs in the retry register. The macro
       models return X on a read and write of one address at one edge.
     - ``test=filter`` (streams in which every lookup reads one word of one
       macro, from one and both pipelines and across both macros). Any X
       from a macro model fails every run. ``make model``, filter model, which
       fails without the retry register and without its OR into the bit
       select.
   * - R15
     - A change of EPOCH_LEN in mid-epoch had no defined result. With an
       equality compare against a running timer, a new value below the count
       already reached stopped swaps until the timer wrapped.
     - serious
     - The epoch timer is loaded with max(EPOCH_LEN, 256) only at a swap and
       when the clear after reset ends. A write in mid-epoch applies from the
       next swap.
     - ``test=epoch`` (one write in each epoch, two in one), ``test=core_reset``
       (the first swap after the clear), ``test=random`` seeds 1 to 4 (writes
       at random times).
   * - R16
     - The merge rule did not say which copy is reported when both heads were
       accepted at the same edge, whether the pointer moves, or how a merged
       pair is counted.
     - minor
     - The pointer names the reported copy and then toggles. A merged pair
       adds 2 to EVENTS and 1 or 2 to SUPPRESSED, so EVENTS = REPORTS +
       SUPPRESSED.
     - ``test=merge`` (tie sequence with the pointer's copy reported and the
       pointer toggling). The counter check at the end of every run.
       ``make model``, filter model, which fails when the pointer does not
       toggle on a tie.
   * - R17
     - After a core reset alone the fabric went on reading the old counters
       and an idle clear status, because no new snapshot came and nothing
       marked the old one.
     - minor
     - A clear-busy level crosses to the fabric, and a stale flag makes the
       counters read 0 and STATUS busy until the first snapshot after the
       clear. STATUS.CLEAR_BUSY is the flag ORed with the synchronized level.
     - ``test=core_reset`` (register reads during and after each of five core
       resets, at least 20 of them where the view must be stale).
   * - R18
     - The fabric has captured a snapshot and raised its acknowledge. A
       one-cycle pulse on ``ahb_hresetn`` drops the acknowledge, and at its
       next edge the fabric samples the old request, still high. The core
       meanwhile loads a new snapshot, and a fabric that captures at once
       takes a mix of two snapshots, which clears the stale flag.
     - serious
     - After its own reset a side neither loads nor captures until its wait
       has passed, and each wait covers at least three edges of the other
       clock. The fabric waits 16 ``fab_clk`` cycles in both roles. The core
       waits 16 ``core_clk`` cycles before it captures configuration and until
       its clear has ended before it loads a snapshot.
     - ``make model``, crossing model, which fails when the receiver's capture
       is not held by its wait and with a wait of two edges on either side.
       ``test=fabric_reset`` resets the fabric for 2 to 6 cycles during
       traffic and ``test=epoch`` for 3. ``test=crossing_reset`` sweeps a
       one-cycle ``ahb_hresetn`` pulse and a core reset over every cycle of a
       snapshot transfer and of a configuration transfer, then checks the
       counters, EPOCH, STATUS and the configuration read back, and resets
       the fabric inside the core's configuration wait.
   * - R19
     - The solver gives 2.56% on VDD and 2.55% on VSS, and sign-off reads about
       0.1 points more, so the grid misses the 2.5% limit by the plan's own
       figures. It also leaves the top level no share of the drop.
     - serious
     - Feed sites on a 35 um lattice for each rail (15 VDD and 20 VSS sites,
       VSS in the VDD columns), and the straps back to the geometry that
       routed in base4. The trial drop is 1.69% and 1.66%.
     - runs/pdn-2.rst, sign-off IR in signoff-c1.
   * - R20
     - The array's current density is given as 17 uA/um2. Sixteen filter
       macros at 8.84 mW draw 202 mA over 8,849 um2, which is 22.8 uA/um2, so
       the derivation passed where it should fail.
     - moderate
     - Corrected, and the derivation redone for both lattices (37 mV at 50 um,
       14 mV at 35 um).
     - ``doc/plan.rst``, Power grid.
   * - R21
     - The logic power is 35 mW in one place and 19 mW in another, and the
       placed figure has no clock tree.
     - moderate
     - One figure, 18.5 mW from sign-off's power run on a routed database with
       its clock tree.
     - runs/pdn-2.rst.
   * - R22
     - The denser straps take every free M7 track and 45% of M5 over a macro,
       and no global route of that grid is shown.
     - moderate
     - The denser straps were dropped. The committed straps are those of a
       design that routed with no overflow.
     - runs/pdn-2.rst (trial k2b routed, but lost 46 ps of setup),
       global route in signoff-c1.
   * - R23
     - Each feed square holds about 36 reserved tracks. A contact from the top
       wider than a strap, centred on a pin segment, comes within 48 nm of the
       next reserved centre, and a pad over the square would short the top's
       wires.
     - moderate
     - None in the block. The integration notes state that the top contacts
       each segment with a strap-width cut or keeps its reserved-track wires
       out of the squares.
     - ``doc/integration.rst``, Feed points. Open for the top.
   * - R24
     - The requirements put power on M1 rails and M5 to M7 straps, and the
       grid has M2 follow-pin rails too.
     - moderate
     - Fixed. The M2 rails are gone. Each stack's V1 array now carries 7 nm
       of M2 past its outer cuts, which is what the deck's V1 corner spacing
       needed (121 V1.S.3 markers in signoff-base3 without either). A V1
       keep-out around the stacks was also tried and did not route.
     - ``runs/pdn-3.rst``; ``check_supply_layers`` in CI and in
       ``make signoff``; DRC in signoff-c2.
   * - R25
     - M7 straps on every free track would put the last strap (track 2822) 10
       nm outside the die, and the feed-point list gives no current per site.
     - minor
     - The straps on every free track were dropped. The feed-point list gives
       each site's own current from sign-off's IR solution, and each strap
       segment's.
     - ``doc/integration.rst``, Feed points; the feed-point check of
       ``make handoff``.
   * - R26
     - The top owns only the reserved M7 tracks over the block and has no
       layer above M7. Thirty-six reserved tracks given to power from the
       outline to the centre VDD site, 54.5 um in, would drop 0.53 V at 28 mA,
       so an interior feed site cannot be driven from the top's M7 alone.
     - serious
     - None in the block. The requirements feed the block from M7 with nothing
       above it, and how the chip drives an M7 feed point is the chip's. The
       block's figure assumes ideal sources at the sites, as sign-off does.
       Fed only at the M7 strap ends on the north and south edges, the block
       alone would drop 7.90% on VDD and 7.40% on VSS.
     - Run ir-edge-1. Open for the customer.
   * - R27
     - The disc formula gives 14 mV at 35 um but leaves out the feed vias
       (27 to 40 V6 cuts under the worst square, 5.7 to 8.5 mV at 27.9 mA) and
       the macros' M4 pins (about 4.9 mV), which would take the total to 25 to
       27 mV.
     - moderate
     - The plan now states that the solver's estimate includes the cut
       resistances and the M4 pins, and that the formula alone does not.
       Sign-off's IR check decides.
     - ``doc/plan.rst``, Estimate. IR in signoff-c1.
   * - R28
     - The requirements share the IR limit between the levels, and the block
       is measured against the whole 2.5%.
     - moderate
     - The integration notes give the block's measured drop and the rest of
       the 2.5% as the top's share. The split needs the integrator's
       agreement.
     - ``doc/integration.rst``, Feed points.
   * - R29
     - The feed-point list gives no current per site (about 8 to 28 mA) and
       no electromigration rule is checked at the squares, where the worst
       site puts about 3.1 mA on each 32 nm segment.
     - moderate
     - The kit's technology LEF has no current-density rules, so none can be
       checked. The feed-point list and the integration notes give each
       site's and each segment's current (worst segment 4.6 mA, 143 mA/um).
     - Open.

The review also recomputed, and found to hold, the port slacks, the macro
clock to data time after its derate, the filter array inside the outline, the
macro pin pitch, the block current, the minimum-width M7 straps, full
throughput from either pipeline alone, and an insert followed at once by a test
of the same bit. It noted that the stock ASAP7 grid would drop about twice the
IR limit over the filter array. ``doc/plan.rst`` derives the strap pitches that
replace it. The power review recomputed, and found to hold, the sheet
resistances of every strap set, the drop formula, the 191 mW load, the 48 nm
clearance of the straps from the reserved centres, the north and south pins
between the M5 straps, and the M1 to M5 via stacks.

ECO 1
-----

The ECO's sign-off is ``signoff run signoff/rse_eco1.toml``, and its project
checks are run by ``make eco1-signoff`` on the ECO's database (plan, ECO 1).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Software writes CTRL = 0x7 and reads it back. Only the changed
       registers' fan-in cones were imported, and ``ahb_hrdata`` is
       combinational from the registered address, so the frozen read mux
       returns 0x3. Equivalence fails at ``ahb_hrdata[2]``, and a changed
       clock-gate enable is missed the same way.
     - serious
     - The cone of every compare point whose function changes is imported:
       register inputs, clock-gate enables, macro inputs and outputs
       (``scripts/eco_cones.py``). ECO 1 imports ``ahb_hrdata[2]`` and the
       enable of the report word's clock gate with the registers.
     - ``equiv`` of the ECO's sign-off against the synthesized patched RTL.
       ``test=report_all`` reads CTRL back after writes of 0x7 and others.
   * - E2
     - The core's new REPORT_ALL copy is hooked to the nearest leaf, an
       ungated flop's, and loads bundle bit 34 at every edge, so it takes the
       fabric's bit at once instead of at the synchronized capture, an
       unsynchronized crossing with a possibly metastable ``dec``. A fabric
       flop near the north band can land on a ``core_clk`` leaf and a core
       chain.
     - serious
     - Each new register takes the clock net of a frozen register on the same
       clock net of the patched netlist (bundle bit 34 that of bit 33, on the
       gated branch of ``u_cdc.config_clk``), and enters that register's
       chain just after it, so the chain stays in one domain.
     - ``equiv`` and ``crossings`` of the ECO's sign-off. Scan shift through
       every chain of the ECO's netlist (``make eco1-signoff``).
   * - E3
     - The method adds combinational cells and hold buffers that the frozen
       exceptions do not list, and a sizing repair that upsizes an abutted
       existing cell moves it, so ``cells_moved`` is 1.
     - minor
     - The ECO stage writes every instance that it adds or removes, and the
       frozen table excepts exactly that list with reasons. Repair only
       gives new cells the SLVT twin of their master (same footprint) and
       adds delay cells, and every frozen cell is locked while new cells are
       legalized.
     - ``frozen`` of the ECO's sign-off with the goal ``cells_moved`` of 0
       (passed on attempt 8 of run eco1-1: 535 added, 390 removed, 0
       resized, 0 moved). ``check_eco_frozen`` compares the stage's list
       with the committed table.
   * - E4
     - A new net, or an unchanged net that the router could not keep, takes
       an M7 segment on a free track. The abstract draws M7 obstructions as
       real shapes, so the LEF changes although no port moved.
     - minor
     - The changed nets are routed on M2 to M6, clocks on M4 to M6, so no
       new wiring reaches M7; every other net keeps its wiring, and held
       nets with M7 wiring are never routed again. The final database
       keeps the start's port order. The ECO's abstract is compared with
       release 1.1's, part by part.
     - ``check_eco_lef`` in ``make eco1-signoff``. On attempt 9 of run
       eco1-1: no new M7 shape, header and pins (shapes and order) equal,
       583 of 585 M7 obstructions kept (the two gone are on nets whose
       pins the ECO changed), M2 to M6 changed with the wiring. The check
       fails, and the miss stands in ``signoff/pending`` with its cause
       (open, README Status).
   * - E5
     - The hold-repair target of release 1.1 is a project check
       (``check_release_targets``), which the ECO's list of checks left out,
       so nothing measured it on the ECO database.
     - minor
     - ``make eco1-signoff`` runs every project check on the ECO's database
       and netlist, ``check_release_targets`` included.
     - ``check_release_targets`` on the ECO's netlist.
   * - E6
     - A write of CTRL = 0x7 raises the configuration request, then a fabric
       reset returns CTRL to 0x3. The core may still capture the requested
       bundle, so lookups see 0, then 1, then 0 again once the first transfer
       after the reset arrives. A rule of one switch rejects a correct block.
     - minor
     - When a fabric reset follows a write within the crossing bound, lookups
       may see the old, the written and the reset value, in that order.
       Otherwise the outcome switches once (interface, REPORT_ALL).
     - ``test=report_all``, fabric resets at several phases after a write of
       REPORT_ALL in mid-traffic.

The review recomputed, and found to hold, that the credit check already counts
every lookup in flight, so at most 66 reports are held with the bit at 1; a
hit decided at G + 4 reaches the output register at A + 9 (A + 11 through the
FIFO); one lookup and at most one report a cycle; one value of the bit drives
both the report and the counters, so EVENTS = REPORTS + SUPPRESSED holds; the
core's copy holds the fabric's value by E1 + 82, before C = E1 + 130; and the
insert, window and hit logic are unchanged.


ECO 2
-----

The ECO's sign-off is ``signoff run signoff/rse_eco2.toml``, and its project
checks are run by ``make eco2-signoff`` on the ECO's database (plan, ECO 2).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The bench patch in the tree under review was empty, and the copy step
       skipped empty patches, so ECO 1's bench ran on the new RTL:
       ``test=core_reset`` failed with "a ready or rpt_valid stays high
       after core_rst_n falls" and the new resets did not exist.
     - serious
     - The bench patch was added, and the copy step now fails on a listed
       patch that is empty.
     - ``bench`` of the ECO's sign-off, CI's ``ci-eco2``.
   * - G2
     - The four-state check's bench was edited in place to start one edge
       later, which also weakened the check of releases 1.1 and 1.2, whose
       ports are 0 from the first edge.
     - minor
     - The edit is a patch of the ECO's copy (``eco/eco2/tests.patch``), and
       the check reads the bench from the copy it checks.
     - ``check_x_after_reset`` on each configuration, and on its bad copy.
   * - G3
     - At power-up ``core_rst_n`` is low and ``core_clk`` starts. The flops
       come up at random, so ``rpt_valid`` can be 1 with random data at A1
       and A1 + 1, and a collector already out of reset takes a report.
       Release 1.2 drove the ports low at once.
     - minor
     - Inherent to a synchronized assertion. The interface description
       (Core reset) and the integration notes (``core_rst_n``) state that the
       three outputs are unknown until the second edge with ``core_rst_n``
       low, and that the neighbours must be in reset or ignore them until
       then.
     - ``check_x_after_reset`` (from the second falling edge).
   * - G4
     - The plan said that both flops sample ``core_rst_n``, that the reset
       net starts at the port's input buffer (two hold buffers follow it),
       and the crossing's reason read "both edges" as clock edges.
     - minor
     - Reworded.
     - Reading.

The review recomputed, and found to hold, the reset timing cycle by cycle
(ports low after A1 + 1, logic in reset from A1 + 2 to E1 + 1, C = E1 + 130);
that in the functional mode no port, fabric signal or crossing depends on
``core_rst_n`` combinationally; that a pulse shorter than a cycle gives no
reset or one whole reset; that the layout edit equals the RTL by the cell's
Liberty function; and slack of at least +31 ps at FF into the first flop
with placement parasitics.

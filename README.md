# Goshenite-RSE

Goshenite-RSE is the telemetry report suppression engine of a data-center
switch ASIC. One engine serves one ingress/egress pipeline pair. Each 192-bit
event is hashed (CRC-64/ECMA-182 of its flow key and state digest) into four
14-bit indices and tested against a two-generation Bloom filter held in sixteen
128 x 64 register-file macros. An event whose four bits are set is suppressed;
any other event sets its bits and leaves as a 256-bit report through a
64-entry FIFO in four 64 x 64 macros. An AHB-Lite slave on a 400 MHz fabric
clock sets the epoch length and the enables and reads the counters. The block
is one flat instance, closed on ASAP7 with M8 and M9 removed, at 1.0625 GHz
(941 ps).

![Routed design](runs/rse_final.png)

The picture shows the routed design of release 1.1 (run signoff-e2, power grid
hidden): the four hash columns of filter macros (generation 0 above
generation 1) north of the centre, the FIFO macros on the south edge,
ingress pins west, egress east, reports south, AHB, clocks and test north.

## Targets and results

Every figure comes from run signoff-e2 (runs/signoff-e2.rst): `make signoff
THREADS=8` from a clean clone of commit 42bbc8e with an empty build folder,
whose unedited verdict was SIGNOFF PASS. Every figure that passes through a
register file rests on the macros' typical-only views and is an estimate.
They are the figures of the configuration `rse` (release 1.1's database),
which runs signoff-i1 and signoff-j2 rebuilt with the same figures and
views. Release 1.2's database (ECO 1, configuration `rse_eco1`) and release
1.3's (ECO 2, configuration `rse_eco2`) have their own tables under Status.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, SS, 5% OCV, 28 ps | 941 ps | +53.1 ps (estimate); worst path `u_eg_stage.in_read_pointer` to `u_eg_stage.h1_partials[36]` | signoff-e2, 42bbc8e |
| Fabric clock setup, 75 ps | 2.5 ns | +513.8 ps (AHB read data to `ahb_hrdata`) | signoff-e2, 42bbc8e |
| Crossings, bounded to one core period | 941 ps | +701.5 ps | signoff-e2, 42bbc8e |
| Hold, 8 ps, at SS, TT and FF | 0 ps or better | +1.1 ps at FF, +6.5 ps at TT, +15.3 ps at SS | signoff-e2, 42bbc8e |
| Scan shift at 100 MHz | 10 ns | setup +701.5 ps at SS; 8 chains, 7,152 flops, 0 wrong bits | signoff-e2, 42bbc8e |
| Port budgets | 425, 470, 375 ps and 1.25 ns | met with the slacks above; port skew 28.5 ps of 47.1 (command), 26.7 ps of 28 (`check_port_clocks`) | signoff-e2, 42bbc8e |
| Slew and capacitance | Liberty's limits, 320 ps | 0 pins over; worst 272.6 ps, 12.1 fF of 23.0 | signoff-e2, 42bbc8e |
| Clock slew at TT | 60 ps | 45.3 ps | signoff-e2, 42bbc8e |
| Throughput | one event a core cycle | 1000 events per 1000 cycles | bench `test=workload`, signoff-e2 |
| Latency without contention | at most 13 cycles | 9 | bench `test=workload`, signoff-e2 |
| Cells | about 50,000 placed, corrected in doc/plan.rst | 29,765 synthesized; 32,224 placed | signoff-e2, 42bbc8e |
| Outline | 1.5:1 at 50% starting utilization, frozen | 180.63 x 120.42 um die (21,751 um2, inside the limits' goal), 49.96% starting, 52.05% routed | signoff-e2, 42bbc8e |
| SLVT share | at most 32% of cells | 0.44% of cells | signoff-e2 (`check_slvt_share`) |
| Static IR drop | at most 2.5% per rail | 1.82% VDD (12.7 mV), 1.75% VSS (12.3 mV) (estimate) | signoff-e2, 42bbc8e |
| Power layers | M1 rails, M5 to M7 straps, fed from M7 | M1 rails, stack landing metal on M2 to M4 only, M5 to M7 straps, 35 M7 feed sites | signoff-e2 (`check_supply_layers`) |
| Metal | M1 to M7, reserved M7 tracks empty | 0 shapes within 48 nm of the 941 reserved centres; 0 shapes above M7 in the GDS | signoff-e2 |
| DRC | no class beyond a stock block's | 0 judged markers (50 of 247 windows sampled) | signoff-e2, 42bbc8e |
| LVS, equivalence, crossings | pass | pass | signoff-e2, 42bbc8e |
| Power (workload, TT) | about 91 mW (3.0 and 2.0 mW a macro) | 189.2 mW, of which 172.9 mW macros (estimate) | signoff-e2, 42bbc8e |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | signoff-e2, 42bbc8e |
| Mutants | 85% of 30 and 70% of 20 | 30 of 30, 17 of 20; survivors 94, 103, 105 | signoff-e2, 42bbc8e |

Release 1.1's own targets (doc/plan.rst, Release targets), from the same run:

| Target | Release 1.0 (signoff-c2) | Release 1.1 (signoff-e2) | Bound | Where checked |
|---|---|---|---|---|
| Cell area | 5,832.7 um2 | 5,217.1 um2 | at most 5,400 | goal `cell_area_um2` |
| Clock power, TT workload (estimate) | 5.55 mW | 3.83 mW | at most 4.0 | goal `clock_power_mw` |
| Power outside the register files (estimate) | 18.4 mW | 16.37 mW | at most 16.5 | goal `logic_power_mw` (`power_mw - macro_power_mw`) |
| Setup slack at SS (estimate) | +30.9 ps | +53.1 ps | at least +20 | goal `setup_slack_ns` |
| Hold-repair cells | 6,048 | 1,342 | at most 1,500 | `check_release_targets` |

## Status

Release 1.1 (commit 42bbc8e) signs off from a clean checkout at every target
of the specification and at the release's own targets (signoff-e2), against the
record renewed from run signoff-e1. Release 1.0 (commit 439e0d0, signoff-c2)
is described below; release 1.1 keeps its RTL, outline, limits and testbench.
The testbench covers a reset pulse at every phase of both crossing transfers
(review finding R18), and the hand-off views carry supplies, area and
insertion delay and are each checked on the written file.

Release 1.2 (commit ff9c898) is release 1.1 with ECO 1 (CTRL.REPORT_ALL,
doc/plan.rst, ECO 1) made on its routed database. Run signoff-i1, `make
signoff THREADS=8` from a clean clone of ff9c898 with an empty build folder
and HOME, rebuilt release 1.1 with `SIGNOFF PASS rse` and the fifteen
checksums of the Release 1.1 section, ran the ECO stage and gave `SIGNOFF
PASS rse_eco1`, each unedited; on its results, `signoff run --release`
gave SIGNOFF PASS for both configurations, after `--record` had written ECO
1's rows. Every project check passed on both databases, except the
comparison of ECO 1's abstract with release 1.1's (runs/signoff-i1.rst). ECO 1 meets every locked limit, release
1.1's targets and its own targets but one: its abstract is not equal to
release 1.1's (open, below; `signoff/pending`, `eco1:check_eco_lef`).

| Target of ECO 1 (doc/plan.rst) | Bound | Release 1.2 (signoff-i1) | Where checked |
|---|---|---|---|
| Cells moved | 0 | 0 | goal `cells_moved`, `frozen` |
| Cells added | at most 650 | 531 (494 cone cells, 3 registers, 34 delay cells) | goal `cells_added` |
| Cells removed, resized | (reported) | 390, 0 | `frozen` |
| Nets rerouted | at most 1,650 | 1,520 | goal `nets_rerouted` |
| Abstract | equal to release 1.1's | header, pins and M1 equal; M7 583 of 585 obstructions, none new; M2 to M6 differ | `check_eco_lef` (fails, pending) |
| Cell area | at most 5,400 um2 | 5,227.8 um2 | goal `cell_area_um2` |
| Clock power, TT workload (estimate) | at most 4.0 mW | 3.85 mW | goal `clock_power_mw` |
| Power outside the register files (estimate) | at most 16.5 mW | 16.41 mW | goal `logic_power_mw` |
| Setup slack at SS (estimate) | at least +20 ps | +31.2 ps (release 1.1: +53.1) | goal `setup_slack_ns` |
| Hold at FF | 0 ps or better | +1.0 ps (release 1.1: +1.1) | `slack` |
| Hold-repair cells | at most 1,500 | 1,376 | `check_release_targets` |
| REPORT_ALL workload | one report a cycle, latency as release 1.1 | 1000 reports per 1000 cycles, 9 cycles | bench `test=report_all` |

Release 1.3 (commit 1bc2108) is release 1.2 with ECO 2 (doc/plan.rst, ECO
2): the core reset synchronizer samples `core_rst_n` for assertion as well
as release, so `ig_evt_ready`, `eg_evt_ready` and `rpt_valid` change only at
`core_clk` edges and fall one edge before the core logic enters reset
(doc/interface.rst, Core reset). Before, they fell at the moment
`core_rst_n` fell, between edges, into the neighbours' running flops. The
change is in metal alone on release 1.2's routed database. Run signoff-j2,
`make signoff THREADS=8` from a clean clone brought to 1bc2108 before its
ECO 2 part, rebuilt releases 1.1 and 1.2 with their checksums and gave
`SIGNOFF PASS` for `rse`, `rse_eco1` and `rse_eco2`, unedited (and
`signoff run signoff/rse_eco2.toml --release` on its results passed), with every
project check passing but ECO 1's open abstract comparison
(runs/signoff-j2.rst; the stage's first run is runs/eco2-1.rst). The
commits after 1bc2108 add only records, documents and a picture script.
Release 1.3 is the block to integrate.

| Target of ECO 2 (doc/plan.rst) | Bound | Release 1.3 (signoff-j2) | Where checked |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | goals, `frozen` (placement and base layers kept) |
| Nets rerouted | at most 3 | 3 (the rewired nets) | goal `nets_rerouted` |
| Abstract | header, pins, M1 and M7 equal to release 1.2's | equal to release 1.2's, byte for byte | `check_eco_lef --parts` |
| Ports change only at `core_clk` edges | no change between edges | none in any bench run; release 1.2's RTL changes them 0.001 to 0.932 ns after an edge | bench `test=core_reset` |
| Setup slack at SS (estimate) | at least +20 ps | +31.2 ps (release 1.2: +31.2) | goal `setup_slack_ns` |
| Hold at FF | 0 ps or better | +1.0 ps (release 1.2: +1.0) | `slack` |
| Cell area, clock power, power outside the register files | 5,400 um2, 4.0 mW, 16.5 mW | 5,227.8 um2; 3.85 and 16.41 mW (estimates) | goals |
| Core reset release | C = E1 + 130 | E1 + 130 in every reset of the bench | bench |

At power-up the three outputs are now unknown until the second `core_clk`
edge with `core_rst_n` low (integration notes, `core_rst_n`), where release
1.2 drove them low as soon as `core_rst_n` was low. The project's four-state
check samples from that edge on for release 1.3 (`eco/eco2/tests.patch`).

Open:

- ECO 1's abstract is not equal to release 1.1's (`check_eco_lef`, run
  signoff-i1 and attempt 9 of run eco1-1). Header, pin shapes, pin order
  and M1 are equal, and no new M7 shape appears; 2 of release 1.1's 585 M7
  obstructions are gone, on `net4778` and `net3661`, whose pins the ECO
  changed, so that they were routed again below M7; and M2 to M6 differ,
  since the abstract draws each wire there as its own bloated shape and the
  wiring of the 390 removed cells' nets goes with them. The row
  `eco1:check_eco_lef` in `signoff/pending` keeps it open: `make
  eco1-checks` then reports the check as OPEN and goes on, and its verdict
  stays FAIL.
- The top cannot drive an interior M7 feed site from its reserved M7 tracks
  alone (doc/design_review.rst, R23 and R26). Fed only at the strap ends on
  the north and south edges, the block alone would drop 7.90% on VDD and
  7.40% on VSS (run ir-edge-1, on release 1.0's database, an estimate).
- The IR figure is measured at about twice the specification's load,
  because the sign-off load adds the specification's macro figures to the
  Liberty power of the kit's register-file views. The block takes 12.7 mV
  on VDD and 12.3 mV on VSS of the 17.5 mV, which leaves the chip 4.8 and
  5.2 mV.
- No current-density rule is checked at the feed sites, since the kit has
  none (R29).
- Mutants 94, 103 and 105 survive. The bench may not reach inside the
  design, and none of them shows at the ports within a simulation
  (doc/plan.rst, Verification).
- The command's DRC judges 50 of the die's 247 windows.
- The power outside the register files lies 0.13 mW under its target on
  release 1.1 and 0.09 mW under it on ECO 1, and the port skew 1.3 ps under
  `check_port_clocks`' 28 ps.

RTL freeze: the RTL is frozen at the commit that declares it here. The
outline is fixed at a die of 180.63 x 120.42 um (21,751 um2, 1.5:1), with a
core of 178.47 x 116.10 um, from 29,765 synthesized cells and the 20 macros
at 50% utilization, and the limits hold it as a goal. A later RTL change
needs a reason from a report, a review or a failing test.

## Release 1.0

Release 1.0 is commit 439e0d0, signed off by run signoff-c2 (`make signoff`
from a clean clone, SIGNOFF PASS unedited) and by `signoff run
signoff/rse.toml --release` on its results, which also gave SIGNOFF PASS
(runs/release-1.0.rst). The commits after it up to 84d4a01 added only the
records of these runs, the documents and a renewed `runs/signoff.csv`; the
later ones are release 1.1's. `make handoff` wrote these views of release
1.0, each checked on the written file. Its GDS and SPEF carry their write
date, so those two checksums are not reproduced by a rebuild:

| View | SHA-256 |
|---|---|
| `rse.gds` | `6e8d15b59233fb1585ba2f5edf734496ac0db5bd9401c4efcc2b805cee4729e3` |
| `rse.lef` | `533eed971a0e8e1f2388f7e2795d2dad77e76b31d27c3563163ad089cf2a01ca` |
| `rse.v` | `ddad732d0de1775d99810c99fc652acb525f1029b92745fc9fda323b4a9995f9` |
| `rse_pg.v` | `df1ad7ac098b6e91e593cf615b5d308c6c89ff8627f8148837bece29e1b16d3b` |
| `rse.spef` | `ead472afec822b58d6f566db0f24c317e8e7911ac6935f322ecb639ac55defc2` |
| `rse_feed_sites.txt` | `837698910dc4d5f517d37f74df43c6c0712207c8d539eb2a1371d3368f4f9c88` |
| `rse_slow.lib` | `3dcc625c8389e4d46eadb2de5644764e08beb6a001286e1798f5f6ed3da0b7e4` |
| `rse_typical.lib` | `aaad8d0992fcd0eaa6fbfb2bf1edb86055224cc33b7d5745a10e3ce5d65bee0f` |
| `rse_fast.lib` | `26262bd0cc2662004af8db86c62093e5a05fd4aced5ca9432afd3244bb3b15d0` |
| `rse_func_slow.sdc` | `994752ce62d2ca5e0c3a3e9ee475e96f26731a039cde036cd553eede4a231b4e` |
| `rse_func_typical.sdc` | `3b0c8ed2377834434e3afa4feca1afbb3b0f119f855ae78120d5953efb06edef` |
| `rse_func_fast.sdc` | `0b81fa4aff51b04872b3d0d422cc3a077196e5785dba5ec19b59a78d4b3370f6` |
| `rse_shift_slow.sdc` | `b03e794952510fc4f4b0a05751d249cfe23f4a28f8f007e80bfefc27a3581e75` |
| `rse_shift_typical.sdc` | `36a9ace8a18d58efa955b1e7d7e7bf4c21c88aff4a70faf625ac126055f0bbc7` |
| `rse_shift_fast.sdc` | `42d44ba0f47e88d2dad42c5a1563911b33d518348cdf2d89fbabffc876f94220` |

Not checked: current density at the feed sites (the kit has no rule), DRC
outside the 50 sampled windows of the die's 247 (a second draw of 50 on the
record run also found none), and the register files' own layout, which the
kit does not give. Every figure that rests on the register files'
typical-only views (setup through a macro, power, IR drop) is an estimate.
The `shift` SDC files assume the kit's clock-gate views without the `when`
condition on their falling arc, as sign-off reads them (doc/integration.rst,
Constraints).

## Release 1.1

Release 1.1 is commit 42bbc8e, signed off by run signoff-e2 (`make signoff`
from a clean clone, SIGNOFF PASS unedited against the record that run
signoff-e1 renewed) and by `signoff run signoff/rse.toml --release` on its
results, which also gave SIGNOFF PASS (runs/signoff-e2.rst). It keeps the RTL
(frozen at 4f59c09), the outline, the locked limits and the testbench of
release 1.0, and recovers power and area in the clock tree and the hold
repair. Its targets and their derivation are in doc/plan.rst (Release
targets); the attempts that led to the changes are in runs/cts-b.rst and
runs/signoff-e1.rst.

What changed:

- The scan chains are stitched again in clock-tree order after the tree, so
  that chain neighbours share a leaf buffer (leaf changes per core chain
  from about 650 to about 100).
- The tree builder's dummy loads are off. Leaf buffers more than 12 um from
  their flops' centre are moved there, and leaf buffers are resized to
  `BUFx5` after the tree.
- Each register file's clock buffer is hooked on the tree net that brings its
  clock pins about 70 ps ahead of the mean register arrival at SS, on the
  measured delay of buffer and wire (47 to 74 ps reached). Before, the pins
  came about 16 ps ahead at FF, and the register files' inputs were the
  largest class of hold misses.
- Hold is repaired to zero slack after the tree and at global route. A
  timing ECO after detailed routing repairs hold below 2 ps (6 ps on the
  register files) and setup below 35 ps by sizing, returns far leaf buffers
  to `BUFx12` and routes every signal net again.
- Stages rebuild from the content of their inputs, and only synthesis
  synthesizes.
- The hand-off GDS carries zero dates and the SPEF a fixed date line
  (`scripts/clear_view_stamps.py`), so that a rebuild of one commit gives the
  same checksums. Run signoff-e2, from a clean clone, wrote every view
  below with the same checksum as run signoff-e1 in the main checkout, the
  GDS and the SPEF included.

`make handoff` wrote these views, each checked on the written file:

| View | SHA-256 |
|---|---|
| `rse.gds` | `f787d3bc8ab74bb36f58563493c6b23bd2647b01c7018d7317150c9c746d5a38` |
| `rse.lef` | `b3b47241369354c8aed0cc14ae348200428d0f0b1d17802ec91f9a445ca407d3` |
| `rse.v` | `a86618a3f0a4d15911312c8f788bf05aa870e1e157ce200a5b461f4963e3889d` |
| `rse_pg.v` | `79dc6435b10757d2148ca9b671843b0b26434f3ae87f9494bbd48e6f57e0b331` |
| `rse.spef` | `19c61416e87d5c07b981da1baf81f3d5440705c797564e6e4d9c5cebb5fa3a22` |
| `rse_feed_sites.txt` | `f9554072e19a5c47493fc5bb6bbe05a47aaf18bdac6a8d226801f382227a5097` |
| `rse_slow.lib` | `18bb3db5e73dc65084051b3a8c0c2cc247aac5cc9881af2690e9c18c4fc56e27` |
| `rse_typical.lib` | `8040ec79d889dc7ba6f2aa6afed8ff88bcc0dafa41000ba255a4455cf4fbf905` |
| `rse_fast.lib` | `67fd4bde8f7aa1063cbcab708e1185cfd54b5627133f784bfd55b6387039552d` |
| `rse_func_slow.sdc` | `33bd039d83c8c86820099cafa9b5d7b2fd01f4db12bb58b70674f9c82cc49303` |
| `rse_func_typical.sdc` | `3eb17459c4db17b78942a95e4fb7ce3966afeefa782a1caf43b902b96e6e56f4` |
| `rse_func_fast.sdc` | `aeb90669288dd95e7db5c0d070c5536f3209358b57bdb11c0aaafe442952ea8d` |
| `rse_shift_slow.sdc` | `0ce52e1c159de80032b432c5c4f86daf9279814c68f2b439b24869e6fb89867a` |
| `rse_shift_typical.sdc` | `6550a525b38b12ffff28711762b1852c37d1a80c89ec6b366bf886b835edad94` |
| `rse_shift_fast.sdc` | `b7e2fd20e41ee2ace58df31645fd332ca466e0a465720660351b69c2a48d8e39` |

Not checked: current density at the feed sites (the kit has no rule), DRC
outside the 50 sampled windows of the die's 247, and the register files' own
layout, which the kit does not give. Every figure that rests on the register
files' typical-only views (setup through a macro, power, IR drop) is an
estimate. The `shift` SDC files assume the kit's clock-gate views without the
`when` condition on their falling arc, as sign-off reads them
(doc/integration.rst, Constraints). The integration notes' figures are
release 1.0's unless they say otherwise.

## Release 1.2

Release 1.2 is commit ff9c898: release 1.1 with ECO 1, CTRL bit 2
(REPORT_ALL), made by a scripted stage on release 1.1's routed database. It
is signed off by run signoff-i1 (`make signoff THREADS=8` from a clean
clone, `SIGNOFF PASS rse` and `SIGNOFF PASS rse_eco1` unedited), by
`signoff run signoff/rse_eco1.toml --record` on its results, and by
`signoff run --release` on both configurations (runs/signoff-i1.rst).
`rtl/`, `tb/`, the constraints and release 1.1's flow scripts are as in
release 1.1, and make rebuilds its database and views; the change is the
patch set in `eco/eco1` and the ECO stage, with its own sign-off
configuration `signoff/rse_eco1.toml` (the same locked limits, a
`[frozen]` table from the stage's change list, and the ECO's own goals).
The commits after ff9c898 add the records of these runs, the documents, the
text of the pending row and the `rse_eco1` rows of `runs/signoff.csv` that
the `--record` run wrote.

What changed:

- CTRL bit 2, REPORT_ALL (RW, reset 0), reaches the core over the
  configuration crossing (bundle of 35 bits). With the bit at 1 a hit is
  reported as a miss would be, and the counters move as for a miss; the
  filter is updated as with the bit at 0 (doc/interface.rst, REPORT_ALL).
- The RTL and bench changes are patches in `eco/eco1`, which make applies
  to a copy under `build/eco1/src`. The bench adds `test=report_all`.
- The stage synthesizes the patched RTL with the frozen synthesis step,
  imports the fan-in cones of the 134 changed compare points (494 cells
  and 3 registers), sweeps 390 dead cells, places the new cells on free
  sites with every frozen cell locked, hangs each new register on the leaf
  net of a frozen register of its clock and stitches it into that
  register's chain, routes the changed nets in rounds around every other
  net's wiring, repairs setup by SLVT twins of new cells (38) and hold by
  delay cells (34), fills and extracts (doc/plan.rst, ECO 1).

Checks of the ECO's database that the command does not make: scan shift
through all eight chains of the ECO's netlist (0 wrong bits), and the
project checks, each also run on a broken input: four-state simulation
after resets, port clocks, supply layers, reserved M7 tracks, nothing above
M7 in the GDS, SLVT share, utilization, feed points, hold-repair cells
(1,376), the change list against the frozen table, and the hand-off views.
The abstract comparison fails (Status, Open).

`make handoff` on the ECO's database (`build/eco1/handoff`) wrote these
views, each checked on the written file. Attempt 9 of run eco1-1 and run
signoff-i1, two builds of the same commit, wrote the same checksums:

| View | SHA-256 |
|---|---|
| `rse.gds` | `9532bced7b66808dd4833b1c3e07597a125d7186664c271b93c1d9c743810340` |
| `rse.lef` | `2851d2c6186f2ee8ab593bb660a8f94cf9f3d6041fbfc3f503f6c01aea64f77d` |
| `rse.v` | `f4ec66251591f6563734510071f154feae91aeb3eedcbbe75dafb042c88b08cf` |
| `rse_pg.v` | `5f89045fad2cddd7ce9ded2fa9c532ebeb4dbf2c8719e8ced2bef9ded4b31e40` |
| `rse.spef` | `d4d77956cf632da6b5aa7ddf205b0d2917bc65b79c33234caabd068b97aacb3d` |
| `rse_feed_sites.txt` | `91b47c7fea3bf5bfd4bd51c37477524dd732906a1198fe4536a2a67bc21a3e6a` |
| `rse_slow.lib` | `081cad4a5a4fde144423ed7cb1ac7e3ad8601e7c39f7723b81b33c8acce77c2b` |
| `rse_typical.lib` | `d7064fd23804d4f10f0e8a4f8547ac70fa7f0eea09cea6c0884d6edf419daac8` |
| `rse_fast.lib` | `f2cf1f6518c6153bcfef44ce70b6db11b3cb1f032a00d1fb9bd39e79dad8354f` |
| `rse_func_slow.sdc` | `635f134f929e0214cb79e92541e5de2d6d3be508d84244e6bcbcb08b05e90c11` |
| `rse_func_typical.sdc` | `c933d764f2ad2cce3ba5052a04d5346e42abf8101691f696019c811a689e2ec1` |
| `rse_func_fast.sdc` | `943c1dadf3c04b777858723a603abf899bed4cf4b8b28398c1018040687dc371` |
| `rse_shift_slow.sdc` | `a62762c2aeed2272875e73ad383dddda9ccded39546448ec3a004079f2c2b430` |
| `rse_shift_typical.sdc` | `353f2625c3f9c054ceabdd8014af04c26a6c95f68f6cf46ba62bfa6e8119781d` |
| `rse_shift_fast.sdc` | `92c65dc4bef314490bbee7d15d0e27ed5c9fb6cb0f11686c20aa83749356ef72` |

Not checked: current density at the feed sites (the kit has no rule), DRC
outside the 50 sampled windows of the die's 247, and the register files' own
layout, which the kit does not give. Every figure that rests on the register
files' typical-only views (setup through a macro, power, IR drop) is an
estimate. The abstract is not equal to release 1.1's on M2 to M7 (Status,
Open), so a top that integrates release 1.2 takes its new LEF. The
integration notes' figures are release 1.0's unless they say otherwise.

![ECO 1](runs/rse_eco1.png)

The picture shows release 1.2's routed database with the 531 cells that ECO
1 added circled: most of them along the north edge, among the AHB and
configuration-crossing registers, where the three new registers and the
delay cells sit, and a group in the south-east among the report
formatter's registers (sequence number and report word).

## Release 1.3

Release 1.3 is release 1.2 with ECO 2, the core reset synchronized on
assertion, made by a scripted stage on release 1.2's routed database in
metal alone. It is signed off by run signoff-j2 (`make signoff THREADS=8`
from a clean clone, `SIGNOFF PASS rse_eco2` unedited; runs/signoff-j2.rst).
`rtl/`, `tb/`, the constraints and the flow scripts of release 1.1 are
unchanged; the change is the patch set in `eco/eco2`, applied after ECO 1's,
and the stage `make eco2`, with the sign-off configuration
`signoff/rse_eco2.toml` (the same locked limits, a frozen table that keeps
placement and base layers against release 1.2's database, and the ECO's own
goals).

What changed:

- `rse_reset_sync` has two plain flops: the first samples `core_rst_n`, the
  second the first. The ports `ig_evt_ready`, `eg_evt_ready` and
  `rpt_valid` fall after edge A1 + 1 and the core logic is in reset from
  A1 + 2 to E1 + 1; the release and C = E1 + 130 are as before
  (doc/interface.rst, Core reset).
- In the layout both flops keep their `DFFASRHQNx1` cells. The first flop's
  D pin takes the `core_rst_n` net from its tie-high cell, its reset pin
  takes that tie-high net, and the second flop's reset pin joins its set
  pin's tie-high net. The three nets are routed again around all other
  wiring, and no cell is added, removed, resized or moved.
- The functional constraints give `core_rst_n` a zero input delay against
  `core_clk` beside its one-period maximum delay, and the shift constraints
  drop the false path to the flops' reset pins.
- The bench's model enters reset at A1 + 2, every run fails on a port
  change away from a rising `core_clk` edge, and `test=core_reset` adds ten
  resets lowered at five phases of the clock during full traffic with
  reports being taken. That run fails on release 1.2's RTL.

Checks of the ECO's database that the command does not make, each also run
on a broken input: scan shift through all eight chains, four-state
simulation after resets (from the second falling edge, `eco/eco2/tests.patch`),
port clocks, supply layers, reserved M7 tracks, nothing above M7 in the
GDS, SLVT share, utilization, feed points, hold-repair cells, the hand-off
views, and the abstract against release 1.2's (equal, byte for byte, in
runs eco2-1 and signoff-j2). Scan shift gave 0 wrong bits in all eight
chains.

`make handoff` on the ECO's database (`build/eco2/handoff`) wrote these
views, each checked on the written file. The abstract (`rse.lef`) and the
feed-point list are equal to release 1.2's, so a top that integrates release
1.2 keeps them; the netlist, SPEF, GDS, timing views and constraints change:

| View | SHA-256 |
|---|---|
| `rse.gds` | `7f3c703a891a24554d08c58bb62b242e176bb37da642fda7f7b943dd2fd344bf` |
| `rse.lef` | `2851d2c6186f2ee8ab593bb660a8f94cf9f3d6041fbfc3f503f6c01aea64f77d` |
| `rse.v` | `e71ae9d943ab8db27993b3933ed99851814a6c491a5b5fcb8054ea7174aedc79` |
| `rse_pg.v` | `c02b89782113602bb2436bf2c81166a216748101ad0860ebf7e8f985c22257c6` |
| `rse.spef` | `82f38140b31d90f1e6854b771cae4e78678e98b97864b0b13bdbf3056492a767` |
| `rse_feed_sites.txt` | `91b47c7fea3bf5bfd4bd51c37477524dd732906a1198fe4536a2a67bc21a3e6a` |
| `rse_slow.lib` | `b6eb308b375bce6ff19bc9dc482365e681ceaa47d8acd37a7904cd88553fe117` |
| `rse_fast.lib` | `01d56143876674a6499c07d9fb2ed3be35b92b03139dd74306ac76d7a4b7706a` |
| `rse_typical.lib` | `391d07d10ca9b0462a5759e5aba716a38638087716cd1e7be49d6f849b1926b4` |
| `rse_func_slow.sdc` | `89975049f7148fcbd96445722eacbbe2f11c8e2d3b6630f76671dea77a076f8f` |
| `rse_func_fast.sdc` | `986f116527d7996addf68760f3de3980cb8b2aa7383e2b65cb68ddab7149bba9` |
| `rse_func_typical.sdc` | `e07a853eddf52ecbf2103a535dc257ba630b97ca9b4e01b03e75c86340e99e26` |
| `rse_shift_slow.sdc` | `bb69e807b7d22c95ed08c26a0c2afc6833358f82073dea0f42b8a2b277a426ac` |
| `rse_shift_fast.sdc` | `652dc18a4e9de8ba5e92226a6822bdb1c59027b9dc655cda29af3923d07b639b` |
| `rse_shift_typical.sdc` | `966ff39ac6f907db2d9ec7e45d512ae514e0f84f4822d947597490528975ce2a` |

Not checked: current density at the feed sites (the kit has no rule), DRC
outside the 50 sampled windows of the die's 247, the register files' own
layout, a core reset pulse shorter than four cycles or repeated during the
clear, and `test_mode` at 1 in simulation. Every figure that rests on the
register files' typical-only views is an estimate.

![ECO 2](runs/rse_eco2.png)

The picture shows release 1.3's database around the core reset
synchronizer, near the middle of the north edge (the grey band above is
the space between core and die), with the two flops outlined in yellow and
the three rewired nets drawn over the cells (run eco2-1).

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the macro simulation models |
| `tb/` | self-checking top-level testbench and reference model |
| `model/` | Murphi models of the filter pipeline and the crossing |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow's Tcl library and the setup, floorplan, grid, scan, placement and clock files of `rse` |
| `scripts/` | reduced-stack build, project checks, bench runner |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run records |

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (`lock`, `design`, `bench`,
`mutants`, `coverage`), synthesis and the flow through placement with its
stage gates, the early sign-off run on the placed database, the floorplan
check and that check on a copy with one macro turned the wrong way, the
supply-layer check on the placed database and on a copy with M2 rails drawn,
and a kept-build step: every checked-out file is touched, `make place` runs
again and must rebuild nothing, and the synthesized netlist must hold no
SLVT cell (that check also runs on a planted copy). Last, it applies ECO 1's
and ECO 2's patches to a copy of the sources (`make eco2-src`) and runs the
command's `design`, `bench` and `mutants` checks on the patched design
(`signoff/rse_eco2.toml`); ECO 1's own copy is no longer checked in CI,
since ECO 2's holds its patches (`make ci-eco1` still runs it). At commit
1bc2108, `.ci/run` from a clean clone with an empty HOME took 10 minutes on
8 threads while a `make signoff` run shared the machine.

Each stage rebuilds when the content of its inputs changes (the sha256 stamps
under `build/flow/stamps/`), not their dates, and only the synthesis stage
can synthesize. A fresh checkout over a kept build folder therefore rebuilds
nothing.

Other targets: `make sim` (the bench), `make sim-depths` (the workload at
WINDOW_DEPTH 6 and 12), `make model` (Murphi, outside CI), `make kit`,
`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` (to GDS),
`make scan-shift` (shifts through every chain of the routed netlist),
`make eco` (the timing ECO on a copy of the final database, as in
runs/eco-1.rst; the same script runs as a stage after detailed routing),
`make clock-power-report` (the clock tree's power by part from sign-off's
power table),
`make project-checks` and `make project-checks-bad` (the project's own
checks, and each of them on a broken copy), and `make signoff`, which
rebuilds everything to GDS, runs `signoff run signoff/rse.toml` and then
the project's own checks, the hand-off views and their checks on broken
copies, and last ECO 1's sign-off (`make eco1-signoff`). Release 1.1's part
took 1 hour 17 minutes on 8 threads (signoff-e2), 73 minutes in signoff-g1;
the whole target, ECO 1 included, took 2 hours 27 minutes in signoff-i1, and
with ECO 2 2 hours 28 minutes in signoff-j2.

ECO 1 (doc/plan.rst, ECO 1): `make eco1-src` applies the patches in
`eco/eco1` to a copy of `rtl/` and `tb/` under `build/eco1/src`, `make
eco1-sim` runs the bench on it, `make eco1` synthesizes the copy with the
frozen synthesis step and runs the ECO stage on the routed release 1.1
database (`build/eco1/flow`), `make eco1-frozen` writes
`signoff/rse_eco1_frozen.toml` from the stage's change list, `make
eco1-signoff` runs `signoff run signoff/rse_eco1.toml` and every project
check on the ECO's database, netlist and views (among them the frozen-table
and LEF comparisons, each also on a broken input; a miss of the LEF
comparison that stands in `signoff/pending` as `eco1:check_eco_lef` is
reported as OPEN and does not fail the target), and `make eco1-picture`
draws the ECO's database with its cells marked.
ECO 2 (doc/plan.rst, ECO 2) works the same way on ECO 1's routed database:
`make eco2-src` applies ECO 1's patches and then those in `eco/eco2` (RTL,
bench, constraints and the four-state check's bench) to a copy under
`build/eco2/src`, `make eco2-sim` runs the bench on it, `make eco2`
synthesizes the copy and runs the metal-only stage (`build/eco2/flow`),
`make eco2-signoff` runs `signoff run signoff/rse_eco2.toml` and every
project check on the ECO's database, netlist, views and patched
constraints, with the abstract compared against release 1.2's by header,
pins, M1 and M7, and `make eco2-picture` draws the ECO's routed database.
`make signoff` ends with `make eco2-signoff`.
`make handoff` writes the hand-off views from the routed database and the
sign-off output folder, `make handoff-bad` runs their checks on broken
copies (it needs the routed views, so it runs in `make signoff`, not in CI),
`make ir-edge-feed` repeats the edge-feed drop analysis, and `make picture`
draws the routed layout.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off), Yosys with `read_slang`, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), the ASAP7 kit, Verilator, Icarus Verilog, KLayout, Python 3,
Tcl, GNU make and ImageMagick (`convert`, for `make picture`). `make model` also needs the Debian package rumur.

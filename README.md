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

![Placed design](runs/rse_place.png)

The picture shows the placed design: the four hash columns of filter macros
(generation 0 above generation 1) north of the centre, the FIFO macros on the
south edge, ingress pins west, egress east, reports south, AHB, clocks and
test north.

## Targets and results

Figures from the sign-off command come from run signoff-base3
(runs/signoff-base3.rst): `make final` on the frozen RTL with the flow of
commit 8f68de9 and a 15 ps hold margin, judged by `signoff run
signoff/rse.toml`. Placement figures
come from `make ci` at commit 8f68de9 (runs/place-4.rst). Every figure that
passes through a register file rests on the macros' typical-only views and
is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock setup, SS, 5% OCV, 28 ps | 941 ps | +32.6 ps after routing (estimate); +93.4 ps placed | signoff-base3; place-4 |
| Fabric clock setup | 2.5 ns, 75 ps | met | signoff-base3 |
| Hold, SS and FF | 0 ps or better | +5.1 ps at FF, every mode and corner | signoff-base3 |
| Slew and capacitance | Liberty's limits | 43 pins over 320 ps, worst 366 ps; open (make eco clears them, runs/eco-1.rst) | signoff-base3 |
| Throughput | at least 1000 events per kcycle | 1000 | bench `test=workload`, signoff-base3 |
| Latency without contention | at most 13 cycles | 9 | bench `test=workload`, signoff-base3 |
| Cells | about 50,000 planned, corrected to the measured count in doc/plan.rst | 29,765 synthesized; 29,796 placed | place-4 |
| Outline | 1.5:1 at 50% utilization | 180.63 x 120.42 um die, 50.6% placed | place-4 |
| SLVT share | at most 32% | 0.3% placed, 1.1% routed | place-4; signoff-base1 (`make check-slvt-share`) |
| Static IR drop | at most 2.5% per rail | 4.21% VDD, 3.96% VSS (estimate); open | signoff-base3 |
| Metal | M1 to M7, reserved M7 tracks empty | 0 shapes within 48 nm of the 941 reserved centres | route-b, `make check-m7-reserved` |
| DRC | no class beyond a stock block's | 121 markers of V1.S.3; open | signoff-base3 |
| LVS, equivalence, crossings | pass | pass | signoff-base3 |
| Power (workload) | | 191.2 mW (estimate) | signoff-base3 |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | signoff-base3 |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | signoff-base3 |

## Status

Not signed off: the sign-off command has not given SIGNOFF PASS. Its misses
stand in `signoff/pending` with their figures: IR drop, the V1.S.3 DRC rule,
43 slew misses, and the recorded figures, which the last run moved.

Closed: specification, RTL, testbench with mutants and coverage, Murphi
models, constraints for both modes, the reduced stack, the flow from
synthesis to GDS with eight scan chains and both clock trees, and placed
and routed setup timing.

Open: the power grid's share over the filter array, the V1 spacing markers,
the ECO as a stage of `make signoff` (it has run once alone), hand-off views, and a `make signoff` run
from a clean checkout.

RTL freeze: the RTL is frozen at the commit that declares it here. The
outline is fixed at a die of 180.63 x 120.42 um (21,751 um2, 1.5:1), with a
core of 178.47 x 116.10 um, from 29,765 synthesized cells and the 20 macros
at 50% utilization. A later RTL change needs a reason from a report, a
review or a failing test.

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
check and that check on a copy with one macro turned the wrong way. It takes
about 8 minutes on 8 threads.

Other targets: `make sim` (the bench), `make sim-depths` (the workload at
WINDOW_DEPTH 6 and 12), `make model` (Murphi, outside CI), `make kit`,
`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` (to GDS),
`make scan-shift` (shifts through every chain of the routed netlist),
`make eco` (repair of slew, capacitance and hold on the routed database,
then routing of the touched nets; runs/eco-1.rst),
`make project-checks` and `make project-checks-bad` (the project's own
checks, and each of them on a broken copy), and `make signoff`, which
rebuilds everything to GDS, runs `signoff run signoff/rse.toml` and then
the project's own checks. A whole `make signoff` takes about an hour.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off), Yosys with `read_slang`, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), the ASAP7 kit, Verilator, Icarus Verilog, KLayout, Python 3,
Tcl and GNU make. `make model` also needs the Debian package rumur.

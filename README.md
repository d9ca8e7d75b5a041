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

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV, 28 ps | 941 ps | placed WNS +116.7 ps, TNS 0 (estimate: macro paths rest on a typical view) | `make ci` at 588ce4b, runs/place-3.rst |
| Fabric clock | 2.5 ns | placed, met (worst AHB output +605.8 ps) | `make ci` at 588ce4b |
| Hold at FF | 0 ps or better | not yet judged (no clock tree) | |
| Throughput | at least 1000 events per kcycle | 1000 | bench `test=workload`, `make ci` at 588ce4b |
| Latency without contention | at most 13 cycles | 9 | bench `test=workload`, `make ci` at 588ce4b |
| Cells | about 50,000 planned, corrected to the measured count in doc/plan.rst | 29,921 synthesized, 29,763 placed at WINDOW_DEPTH 12 | `make ci` at 588ce4b, runs/place-3.rst |
| Outline | 1.5:1 at 50% utilization | 180.63 x 120.42 um die, 50.6% placed | `make ci` at 588ce4b, runs/place-3.rst |
| SLVT share | at most 32% | 0.3% placed | `make ci` at 588ce4b, runs/place-3.rst |
| Static IR drop | at most 2.5% | not yet measured (derivation in doc/plan.rst) | |
| Metal | M1 to M7, reserved M7 tracks empty | blockages drawn on all 941 reserved tracks; not yet routed | `make check` in `make ci` at 588ce4b |
| Coverage | 90% lines and branches | 100% lines, 99.4% branches | `make ci` at 588ce4b |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 17 of 20 | `make ci` at 588ce4b |

## Status

Closed: specification, RTL, testbench with mutants and coverage, Murphi
models, constraints for both modes, the reduced stack, the flow through
placement with its stage gates, and placed setup timing.

Open: scan stitching, clock trees, routing, GDS, the full sign-off run, IR
drop, DRC and LVS. Nothing is signed off: the sign-off command has not given
SIGNOFF PASS.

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
stage gates, the early sign-off run on the placed database and the
floorplan check. Other targets: `make sim` (the bench), `make sim-depths`
(the workload at WINDOW_DEPTH 6 and 12), `make model` (Murphi, outside CI),
`make kit`, `make synth`, `make floorplan`, `make place`, `make check`.

## Tools

The project needs the machine's installed tools: `signoff` (the project's
sign-off), Yosys with `read_slang`, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), the ASAP7 kit, Verilator, Icarus Verilog, KLayout, Python 3,
Tcl and GNU make. `make model` also needs the Debian package rumur.

#!/usr/bin/env bash
# Scan shift simulation on a stitched netlist.
# Usage: scan_shift.sh NETLIST CHAIN_LIST WORK_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: scan_shift.sh NETLIST CHAIN_LIST WORK_DIR" >&2
  exit 2
fi
netlist=$1
chain_list=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
libraries=$root/build/kit/asap7/lib/NLDM
threads=${SCAN_THREADS:-4}

for file in "$netlist" "$chain_list"; do
  if [ ! -s "$file" ]; then
    echo "scan_shift: FAIL: $file is missing or empty" >&2
    exit 1
  fi
done
mkdir -p "$work"

# Chains from the stitching step: port, clock, length, first and last flop
plusargs=()
chains=0
total=0
while read -r port clock length first last; do
  plusargs+=("+length$port=$length")
  chains=$((chains + 1))
  total=$((total + length))
done < "$chain_list"
flops=$(grep -cE '^\s*SDFH\w+\s' "$netlist" || true)
if [ "$chains" -ne 8 ]; then
  echo "scan_shift: FAIL: $chains chains listed, expected 8" >&2
  exit 1
fi
if [ "$total" -ne "$flops" ]; then
  echo "scan_shift: FAIL: the chains hold $total flops, the netlist has $flops scan flops" >&2
  exit 1
fi
echo "scan_shift: $chains chains, $total scan flops in $netlist"

# Cell models
# Functions and flip-flops come from the slow-corner Liberty of both
# flavours. The clock gate's Liberty holds a state table, which Yosys leaves
# out, so its model is written here. The register files are empty stubs.
liberty=()
for family in AO INVBUF OA SEQ SIMPLE; do
  for flavour in LVT SLVT; do
    liberty+=("$libraries"/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*)
  done
done
commands=""
for file in "${liberty[@]}"; do
  commands+="read_liberty -ignore_miss_func -ignore_miss_data_latch $file; "
done
for file in "$libraries"/fakeregfile_*.lib; do
  commands+="read_liberty -lib $file; "
done
yosys -q -l "$work/cells.log" -p "$commands write_verilog -noattr $work/cells.v; write_verilog -noattr -blackboxes $work/stubs.v"
if grep -q '^module ICG' "$work/cells.v"; then
  echo "scan_shift: FAIL: Yosys now models the clock gates itself; drop the model below" >&2
  exit 1
fi
cat > "$work/clock_gates.v" <<'CELL'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELL

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
  -j "$threads" --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
  "$work/cells.v" "$work/stubs.v" "$work/clock_gates.v" "$netlist" "$root/scripts/scan_shift_tb.sv" \
  > "$work/verilator.log" 2>&1 || { tail -30 "$work/verilator.log"; echo "scan_shift: FAIL: the netlist does not build" >&2; exit 1; }

"$work/obj/scan_shift_tb" "${plusargs[@]}" | tee "$work/shift.log"
grep -q '^8 passed, 0 failed$' "$work/shift.log"

#!/usr/bin/env bash
# ECO 2 routing: the rewired nets alone, around the held wiring of every
# other net (scripts/eco_route_def.py hold), below M7. Shapes that touch
# held wiring count as violations, and the step must end clean.
# Usage: rse_eco2_route.sh PLACED.def NETS.txt ROUTED.def
set -euo pipefail

placed=$1
nets=$2
routed=$3
work=$(dirname "$routed")
name=$(basename "$routed" .def)
tech_lef=$RSE_PLATFORM/lef/asap7_tech_1x_201209.lef
report=$work/${name}_drc.rpt

rm -f "$report"
python3 "$RSE_ROOT/scripts/eco_route_def.py" hold --def "$placed" --nets "$nets" --lef "$tech_lef" \
  --out "$work/${name}_held.def"
RSE_ECO1_HELD=$work/${name}_held.def RSE_ECO1_ROUTED=$work/${name}_scratch.def RSE_ECO1_DRC=$report \
  RSE_ECO1_ITER=40 QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -threads "$RSE_THREADS" -exit "$RSE_ROOT/flow/rse_eco1_route.tcl" \
  > "$work/${name}_route.log" 2>&1 || { tail -20 "$work/${name}_route.log"; exit 1; }
test -f "$report" || { echo "eco2 route: no violation report"; exit 1; }
python3 "$RSE_ROOT/scripts/eco_route_def.py" splice --def "$placed" --routed "$work/${name}_scratch.def" \
  --nets "$nets" --out "$routed.part"
python3 "$RSE_ROOT/scripts/eco_route_def.py" shorts --def "$routed.part" --nets "$nets" --lef "$tech_lef" \
  --out "$work/${name}_shorts.rpt"
cat "$work/${name}_shorts.rpt" >> "$report"
violations=$(grep -c '^violation type' "$report" || true)
echo "eco2 route: $(wc -l < "$nets") nets routed, $violations violations"
if [ "$violations" -ne 0 ]; then
  echo "eco2 route: FAIL: see $report"
  exit 1
fi
mv "$routed.part" "$routed"

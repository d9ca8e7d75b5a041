#!/usr/bin/env bash
# ECO 1 routing in rounds. Each round routes a set of nets around the held
# wiring of every other net, and its wiring goes into the working DEF. The
# first round routes the changed nets and the held nets whose wiring
# touches a new cell. Shapes of a round's nets that touch held wiring count
# as violations. Each later round routes again only
# the nets whose wiring lies next to a violation that the last round could
# not clear, the ECO's own and held nets alike; every other net keeps its
# wiring, so that the rounds work on ever smaller regions. Frozen clock nets
# are never routed again (their skew would change). The nets of
# hold-critical frozen paths that the edit step lists stay held for the
# first KEEP_ROUNDS rounds, with their neighbours released in a wider
# margin, and may be routed again after that. The last round must end clean.
# Usage: rse_eco1_route.sh PLACED.def CHANGED.txt ROUTED.def ROUTED_NETS.txt
set -euo pipefail

placed=$1
changed=$2
routed=$3
routed_nets=$4
work=$(dirname "$routed")
name=$(basename "$routed" .def)
tech_lef=$RSE_PLATFORM/lef/asap7_tech_1x_201209.lef
rounds=10
keep_rounds=5
keep=$work/eco1_hold_nets.txt
current=$work/${name}_current.def
ours=$work/${name}_ours.txt

test -s "$keep" || { echo "eco1 route: $keep is missing"; exit 1; }
cp "$placed" "$current"
# held nets whose wiring touches a new cell are routed again with the changed nets
python3 "$RSE_ROOT/scripts/eco_route_def.py" covered --def "$placed" --nets "$changed" --lef "$tech_lef" \
  --cells "$RSE_ECO1_CHANGES" --cell-lef "$RSE_PLATFORM"/lef/asap7sc7p5t_28_{L,SL}_1x_220121a.lef \
  --out "$work/${name}_nets_1.txt"
sort -u "$work/${name}_nets_1.txt" > "$ours"
for round in $(seq 1 $rounds); do
  nets=$work/${name}_nets_$round.txt
  report=$work/${name}_drc_$round.rpt
  rm -f "$report"
  python3 "$RSE_ROOT/scripts/eco_route_def.py" hold --def "$current" --nets "$nets" --lef "$tech_lef" \
    --out "$work/${name}_held.def"
  iterations=20
  if [ "$round" -eq "$rounds" ]; then
    iterations=40
  fi
  RSE_ECO1_HELD=$work/${name}_held.def RSE_ECO1_ROUTED=$work/${name}_scratch.def RSE_ECO1_DRC=$report \
    RSE_ECO1_ITER=$iterations QT_QPA_PLATFORM=offscreen \
    openroad -no_init -no_splash -threads "$RSE_THREADS" -exit "$RSE_ROOT/flow/rse_eco1_route.tcl" \
    > "$work/${name}_route_$round.log" 2>&1 || { tail -20 "$work/${name}_route_$round.log"; exit 1; }
  test -f "$report" || { echo "eco1 route: no violation report from round $round"; exit 1; }
  python3 "$RSE_ROOT/scripts/eco_route_def.py" splice --def "$current" --routed "$work/${name}_scratch.def" \
    --nets "$nets" --out "$current.new"
  mv "$current.new" "$current"
  # shapes that touch held wiring, which the router may leave unreported,
  # count as violations of the round
  python3 "$RSE_ROOT/scripts/eco_route_def.py" shorts --def "$current" --nets "$nets" --lef "$tech_lef" \
    --out "$work/${name}_shorts_$round.rpt"
  cat "$work/${name}_shorts_$round.rpt" >> "$report"
  violations=$(grep -c '^violation type' "$report" || true)
  sort -u "$ours" "$nets" > "$ours.new" && mv "$ours.new" "$ours"
  echo "eco1 route: $name round $round, $(wc -l < "$nets") nets routed, $violations violations left," \
    "$(wc -l < "$ours") nets routed by the ECO so far"
  if [ "$violations" -eq 0 ]; then
    cp "$current" "$routed"
    cp "$ours" "$routed_nets"
    exit 0
  fi
  if [ "$round" -lt "$rounds" ]; then
    release_kept=()
    if [ "$round" -ge "$keep_rounds" ]; then
      release_kept=(--release-kept)
    fi
    python3 "$RSE_ROOT/scripts/eco_route_def.py" release --def "$current" --nets "$ours" --lef "$tech_lef" \
      --drc "$report" --keep "$keep" "${release_kept[@]}" --out "$work/${name}_nets_$((round + 1)).txt"
  fi
done
echo "eco1 route: FAIL: $violations violations after $rounds rounds, see $report"
exit 1

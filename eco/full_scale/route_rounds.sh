#!/bin/bash
# Route the ECO's changed nets in a window with every other net held (route_window.py, route.tcl), in up to
# ROUNDS rounds: when a round leaves markers, the held nets that they name are routed again with the changed nets
# in the next round. The first two rounds stop after SHORT iterations, which is enough to name the nets in the way;
# later rounds run to LONG iterations or to no marker. The clean round's wires are copied into the placed database
# (route_copy.py). FIRST, when given, resumes at that round from the nets that OUT_DIR/also.txt lists.
#
# Usage: route_rounds.sh START_ODB PLACED_ODB OUT_DIR THREADS ROUNDS SHORT LONG [FIRST], with HERON_ECO_LEFS and
# HERON_ECO_SPINE_DRIVERS set, and HERON_ECO_ALSO and HERON_ECO_WINDOW_ARGS (more route_window.py options) optional
set -euo pipefail
start=$1 placed=$2 out=$3 threads=$4 rounds=$5 short=$6 long=$7 first=${8:-1}
here=$(cd "$(dirname "$0")" && pwd)
if [ "$first" -eq 1 ]; then
  # HERON_ECO_ALSO, when set, names a file of held nets to route again from the first round: nets that a check
  # of an earlier build's routed result named
  : > "$out/also.txt"
  if [ -n "${HERON_ECO_ALSO:-}" ]; then
    { grep -v '^#' "$HERON_ECO_ALSO" || true; } | sed '/^\s*$/d' | sort -u > "$out/also.txt"
    echo "round 1: $(wc -l < "$out/also.txt") nets named in $HERON_ECO_ALSO are routed again"
  fi
fi
for round in $(seq "$first" "$rounds"); do
  iterations=$short
  if [ "$round" -gt 2 ]; then
    iterations=$long
  fi
  dir=$out/round$round
  rm -rf "$dir" && mkdir -p "$dir"
  openroad -no_init -threads 1 -python -exit "$here/route_window.py" --start "$start" --placed "$placed" \
    --out "$dir/scratch.def" --nets "$dir/nets.txt" --also "$out/also.txt" \
    --spine-drivers "$HERON_ECO_SPINE_DRIVERS" ${HERON_ECO_WINDOW_ARGS:-} > "$dir/window.log" 2>&1 \
    || { tail -5 "$dir/window.log"; exit 1; }
  grep "^route window:" "$dir/window.log" | sed "s/^/round $round: /"
  if /usr/bin/time -v -o "$dir/route.time" env HERON_ECO_SCRATCH="$dir/scratch.def" \
      HERON_ECO_ROUTED="$dir/routed.odb" HERON_ECO_DRC="$dir/drc.rpt" HERON_ECO_MARKED="$dir/marked.txt" \
      HERON_ECO_ROUTE_ITERATIONS="$iterations" \
      openroad -no_init -threads "$threads" -exit "$here/route.tcl" > "$dir/route.log" 2>&1; then
    grep "^eco route:" "$dir/route.log" | sed "s/^/round $round: /"
    grep -E "Elapsed|Maximum resident" "$dir/route.time" | sed "s/^\s*/round $round: eco route: /"
    openroad -no_init -threads 1 -python -exit "$here/route_copy.py" --placed "$placed" --routed "$dir/routed.odb" \
      --nets "$dir/nets.txt" --out "$out/eco_routed.odb" > "$out/copy.log" 2>&1 || { tail -5 "$out/copy.log"; exit 1; }
    grep "^route copy:" "$out/copy.log"
    exit 0
  fi
  grep -E "^eco route:|ERROR" "$dir/route.log" | sed "s/^/round $round: /"
  grep -E "Elapsed|Maximum resident" "$dir/route.time" | sed "s/^\s*/round $round: eco route: /"
  test -s "$dir/marked.txt" || { echo "round $round: the route failed without markers"; exit 1; }
  before=$(sort -u "$out/also.txt" | wc -l)
  sort -u "$out/also.txt" "$dir/marked.txt" -o "$out/also.txt"
  after=$(wc -l < "$out/also.txt")
  echo "round $round: $((after - before)) more nets named by markers, $after in all"
done
echo "eco route: no clean route in $rounds rounds"
exit 1

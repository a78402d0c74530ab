#!/bin/bash
# every bench run on two copies of the sources, outputs compared at every clock edge
# usage: tools/side_by_side.sh REFERENCE_COPY COPY FOLDER "SIM_MODELS" [ONE_RUN]
set -u
reference=$1
copy=$2
folder=$3
models=$4
only=${5:-}
mkdir -p "$folder"

# benches
for side in reference copy; do
  source=${!side}
  tools/build_bench.sh "$folder/$side" 6 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
    -I"$source/tb" --top-module mre_tb $models "$source"/rtl/*.sv "$source/tb/mre_tb.sv" tests/lp4/output_trace.sv \
    > "$folder/$side.build.log" 2>&1 &
done
wait
for side in reference copy; do
  test -x "$folder/$side/bench" || { tail -n 20 "$folder/$side.build.log"; echo "side by side: no bench for the $side"; exit 1; }
done

# runs
failed=0
runs=0
while read -r args; do
  name=$(echo "$args" | tr -c 'a-z0-9_=\n' '_')
  for side in reference copy; do
    source=${!side}
    "$folder/$side/bench" +verilator+seed+1 $args +cases="$source/tests/cases" +period_ns=8.474 \
      +output_trace="$folder/$name.$side.trace" > "$folder/$name.$side.log" 2>&1 &
  done
  wait
  runs=$((runs + 1))
  lines=$(wc -l < "$folder/$name.reference.trace")
  passed=yes
  for side in reference copy; do
    last=$(grep -v '^- \|^FIGURE\|^$' "$folder/$name.$side.log" | tail -n 1)
    [ "$last" = "BENCH PASS" ] || { passed=no; echo "$args: the $side's bench run did not pass"; }
  done
  if [ "$lines" -lt 1000 ]; then
    passed=no; echo "$args: only $lines edges traced"
  elif ! cmp -s "$folder/$name.reference.trace" "$folder/$name.copy.trace"; then
    passed=no
    echo "$args: outputs differ, first at $(cmp "$folder/$name.reference.trace" "$folder/$name.copy.trace" | head -n 1)"
  fi
  if [ $passed = yes ]; then
    echo "$args: $lines edges, outputs equal"
  else
    failed=$((failed + 1))
  fi
done < <(if [ -n "$only" ]; then echo "$only"; else
  python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$reference/design.json"; fi)
echo "side by side: $runs runs, $failed with a difference or a failed run"
[ $runs -gt 0 ] && [ $failed -eq 0 ]

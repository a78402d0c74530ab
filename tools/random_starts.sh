#!/bin/bash
# every bench run of a source copy from random starts: all variables, memories and the
# bench's own state take the values of each seed before the first reset
# usage: tools/random_starts.sh COPY FOLDER "SIM_MODELS" SEEDS
set -u
copy=$1
folder=$2
models=$3
seeds=$4
mkdir -p "$folder"

# bench
tools/build_bench.sh "$folder/obj" 6 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
  -I"$copy/tb" --top-module mre_tb $models "$copy"/rtl/*.sv "$copy/tb/mre_tb.sv" > "$folder/build.log" 2>&1
test -x "$folder/obj/bench" || { tail -n 20 "$folder/build.log"; echo "random starts: no bench"; exit 1; }

# runs, eight at a time
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$copy/design.json" \
  > "$folder/runs.txt"
test -s "$folder/runs.txt" || { echo "random starts: no bench runs in $copy/design.json"; exit 1; }
rm -f "$folder"/*.log.run
for seed in $(seq 1 "$seeds"); do
  while read -r args; do
    name=$(echo "seed=$seed $args" | tr -c 'a-z0-9_=\n' '_')
    echo "$seed|$args|$name"
  done < "$folder/runs.txt"
done | xargs -P 8 -I{} bash -c '
  IFS="|" read -r seed args name <<< "{}"
  # the seed and the random start come last, so they replace those of the run
  "$0/obj/bench" $args +cases="$1/tests/cases" +period_ns=8.474 +verilator+seed+$seed +verilator+rand+reset+2 \
    > "$0/$name.log.run" 2>&1
  last=$(grep -v "^- \|^FIGURE\|^SIGNOFF\|^$" "$0/$name.log.run" | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then echo "passed seed=$seed $args"; else echo "FAILED seed=$seed $args: $(grep -m 1 "^error" "$0/$name.log.run")"; fi
' "$folder" "$copy" > "$folder/results.txt"

runs=$(grep -c . "$folder/results.txt")
failed=$(grep -c "^FAILED" "$folder/results.txt")
grep "^FAILED" "$folder/results.txt" | head -n 20
expected=$(($(grep -c . "$folder/runs.txt") * seeds))
echo "random starts: $runs of $expected runs done over $seeds seeds, $failed failed"
[ "$runs" -eq "$expected" ] && [ "$failed" -eq 0 ]

#!/bin/bash
# usage: tools/build_bench.sh FOLDER JOBS SIMULATOR_OPTIONS...
# writes FOLDER/bench
set -u
folder=$1
jobs=$2
shift 2

verilator --cc --exe --main --timing --prefix Vbench --Mdir "$folder" -o bench "$@" || exit 1

# The bench's initial process, with all of its tasks inlined, lands in one file of about 5 MB
# that the compiler took over three minutes to optimize on one core. Such a file is compiled
# unoptimized instead, which keeps every run's output and costs the runs about a sixth more time.
for file in "$folder"/Vbench___024root__*.cpp; do
  class=$(basename "$file" .cpp)
  case $class in *__Slow*) continue ;; esac
  [ "$(stat -c %s "$file")" -gt 2000000 ] && grep -q '^VlCoroutine ' "$file" || continue
  echo "compiled unoptimized: $class"
  grep -qx "VM_CLASSES_SLOW += $class" "$folder/Vbench_classes.mk" \
    || printf 'VM_CLASSES_FAST := $(filter-out %s,$(VM_CLASSES_FAST))\nVM_CLASSES_SLOW += %s\n' "$class" "$class" \
      >> "$folder/Vbench_classes.mk"
done

make -C "$folder" -f Vbench.mk -j "$jobs" bench

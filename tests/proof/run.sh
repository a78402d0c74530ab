#!/bin/bash
set -u
cd "$(dirname "$0")"

rtl=../../build/l4/src/rtl
scratch=../../build/l4/proof
limit=${1:-3600}

mkdir -p "$scratch/survivor" "$scratch/visible" "$scratch/bad"

# mutants
sed -f mutant.sed "$rtl/mre_group.sv" > "$scratch/survivor/mre_group_mutant.sv" || exit 1
sed -f visible_mutant.sed "$rtl/mre_group.sv" > "$scratch/visible/mre_group_mutant.sv" || exit 1

# bad inputs of the two guarantees, which let camera 0 be searched or fetched
sed "58s/later_occupied = 1'b0;/later_occupied = 1'b1;/" "$rtl/mre_line_unit.sv" > "$scratch/bad/mre_line_unit.sv"
sed "237s/fetch_mask <= start_mask;/fetch_mask <= start_mask | 8'd1;/" "$rtl/mre_tri.sv" > "$scratch/bad/mre_tri.sv"
if cmp -s "$rtl/mre_line_unit.sv" "$scratch/bad/mre_line_unit.sv" || cmp -s "$rtl/mre_tri.sv" "$scratch/bad/mre_tri.sv"; then
  echo "run.sh: a bad input was not made" >&2
  exit 1
fi

# register list of the miter
yosys -q -l "$scratch/member_core.log" -p "read_slang --empty-blackboxes --top member_core \
  $rtl/mre_group.sv $scratch/survivor/mre_group_mutant.sv $rtl/mre_table.sv $rtl/mre_sram_1p256x64.sv \
  $rtl/mre_tri.sv $rtl/mre_tri_divider.sv $rtl/mre_tri_multiplier.sv $rtl/mre_fetch.sv $rtl/mre_bank.sv \
  $rtl/mre_clock_gate.sv cells.sv member_core.sv; prep -top member_core -flatten; write_json $scratch/member_core.json" \
  > /dev/null || exit 1
python3 registers.py "$scratch/member_core.json" member_core "$scratch/registers.svh" || exit 1

# proofs, with the outcome each must give
proofs=(
  "line_camera line_camera.sby design PASS"
  "line_camera_bad line_camera.sby bad FAIL"
  "tri_members tri_members.sby design PASS"
  "tri_members_bad tri_members.sby bad FAIL"
  "member59_survivor member59.sby survivor PASS"
  "member59_visible member59.sby visible FAIL"
  "member59_visible_outputs member59.sby visible_outputs FAIL"
)

for proof in "${proofs[@]}"; do
  read -r name file task expected <<< "$proof"
  timeout --kill-after=60 "$limit" sby -f -d "$scratch/$name" "$file" "$task" > "$scratch/$name.log" 2>&1 &
done
wait

failures=0
for proof in "${proofs[@]}"; do
  read -r name file task expected <<< "$proof"
  status=$(cut -d ' ' -f 1 "$scratch/$name/status" 2>/dev/null)
  seconds=$(cut -d ' ' -f 3 "$scratch/$name/status" 2>/dev/null)
  status=${status:-TIMEOUT}
  if [ "$status" = "$expected" ]; then
    echo "$name: $status after ${seconds:-?} s of process time, as expected"
  else
    echo "$name: $status, expected $expected"
    failures=$((failures + 1))
  fi
done

exit $((failures > 0))

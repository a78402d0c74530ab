#!/usr/bin/env bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)

# the checker refuses a path through a link and inputs beside its job, so it runs in the real folder
out=$(realpath -m "$1")
netlist=$2
stages=$3
lanes=$4
shift 4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done

rm -rf "$out"
mkdir -p "$out/in"

# reference and netlist, both without the scan outputs
gatesyn ref --top mre -G "LANES=$lanes" "${lib_flags[@]}" --ignore-assertions --remove-port scan_out \
    --findings "$out/in/ref.findings" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1
tclsh "$here/remove_port.tcl" scan_out "$netlist" "$out/in/net.v"
cp -r "$stages" "$out/in/stages"

liberty=$(printf "'%s', " "${libs[@]}")
sed "s|@LIBERTY@|${liberty%, }|" "$here/equiv.yaml" > "$out/job.yaml"
cd "$out"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status

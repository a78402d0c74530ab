#!/usr/bin/env bash
# the checker takes no rtl as the candidate, so both rtl are compared with one netlist of the copy,
# the 2.0 rtl with the clock gates read as enables.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)

golden=$(realpath "$1")
candidate=$(realpath "$2")
out=$(realpath -m "$3")
threads=${THREADS:-2}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
liberty=$(printf "'%s', " "${libs[@]}")

rm -rf "$out"
mkdir -p "$out/synth"

# netlist of the copy, registers kept by name
gatesyn "$here/lp4_gating_synth.tcl" rtl "$candidate/rtl" out "$out/synth" > "$out/synth.log" 2>&1 \
    || { tail -n 20 "$out/synth.log"; exit 1; }

status=0
for step in golden candidate; do
    case $step in
        golden) gates=as_enables ;;
        candidate) gates=as_cells ;;
    esac
    job=$out/$step
    mkdir -p "$job/in"
    source=${!step}
    gatesyn ref --top mre -G LANES=4 "${lib_flags[@]}" --ignore-assertions --remove-port scan_out \
        --findings "$job/in/ref.findings" -o "$job/in/ref.v" $(ls "$source"/rtl/*.sv | sort) \
        > "$job/ref.log" 2>&1
    tclsh "$here/remove_port.tcl" scan_out "$out/synth/mre.v" "$job/in/net.v"
    cp -r "$out/synth/stages" "$job/in/stages"
    sed -e "s|@LIBERTY@|${liberty%, }|" -e "s|@GATES@|$gates|" -e "s|@THREADS@|$threads|" \
        "$here/lp4_gating_equiv.yaml" > "$job/job.yaml"
    start=$(date +%s)
    (cd "$job" && eqcheck --config job.yaml > run.log 2>&1) && result=0 || result=$?
    echo "$step rtl against the netlist, clock gates $gates: exit $result after $(( $(date +%s) - start )) s"
    grep -h "Verdict" "$job/run.log" || tail -n 5 "$job/run.log"
    [ $result -eq 0 ] || status=$result
done
exit $status

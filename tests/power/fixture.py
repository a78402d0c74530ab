#!/usr/bin/env python3
"""Small inputs for the macro power count: one table macro over a known pattern.

Writes FOLDER/good (a sign-off folder and a waveform) and three bad copies, each with one
fault that the count must refuse: an unparsable power condition, a condition pin missing
from the waveform, and a waveform shorter than the workload. FOLDER/expected.json holds the
clock-condition power that the good input must give.
"""

import json
import random
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import macro_power  # noqa: E402

CELL = "RM_IHPSG13_1P_256x64_c2_bm_bist"
INSTANCE = "u_table.u_macro"
PERIOD_PS = 8474
CYCLES = 4000
READ_PJ = 49.6340
WRITE_PJ = 63.4365


def pattern():
    generator = random.Random(7)
    states = []
    for _ in range(CYCLES):
        pick = generator.random()
        if pick < 0.3:
            states.append({"A_MEN": 1, "A_REN": 1, "A_WEN": 0})
        elif pick < 0.35:
            states.append({"A_MEN": 1, "A_REN": 0, "A_WEN": 1})
        else:
            states.append({"A_MEN": 0, "A_REN": 0, "A_WEN": 0})
    return states


def write_waveform(path, states, pins, drop=None, end_cycle=CYCLES):
    codes = {pin: chr(33 + index) for index, pin in enumerate(pins)}
    lines = ["$timescale 1ps $end", "$scope module mre_tb $end", "$scope module dut $end",
             "$scope module u_table $end", "$scope module u_macro $end"]
    lines += [f"$var wire 1 {codes[pin]} {pin} $end" for pin in pins if pin != drop]
    lines += ["$upscope $end"] * 4 + ["$enddefinitions $end", "#0"]
    lines += [f"0{codes[pin]}" for pin in pins if pin != drop]
    for cycle in range(end_cycle):
        lines.append(f"#{cycle * PERIOD_PS + PERIOD_PS // 2}")
        lines.append(f"1{codes['A_CLK']}")
        for pin, value in states[cycle].items():
            if pin != drop and (cycle == 0 or states[cycle - 1][pin] != value):
                lines.append(f"{value}{codes[pin]}")
        lines.append(f"#{(cycle + 1) * PERIOD_PS}")
        lines.append(f"0{codes['A_CLK']}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    folder = Path(sys.argv[1])
    library = Path(sys.argv[2])
    shutil.rmtree(folder, ignore_errors=True)
    good = folder / "good"
    (good / "power").mkdir(parents=True)
    (good / "activity").mkdir()
    shutil.copy(library, good / "power" / "macro0.lib")
    _, _, pins, clocks, _ = macro_power.read_cell(good / "power" / "macro0.lib")

    states = pattern()
    workload_ns = CYCLES * PERIOD_PS / 1000.0
    period_ns = PERIOD_PS / 1000.0

    # duties and densities as the waveform gives them
    activity = {pin: (0.0, 0.0) for pin in pins}
    for pin in ("A_MEN", "A_REN", "A_WEN"):
        high = sum(1 for cycle in range(CYCLES - 1) if states[cycle][pin]) * period_ns
        high += 0.5 * period_ns * states[CYCLES - 1][pin]
        changes = sum(1 for cycle in range(1, CYCLES) if states[cycle][pin] != states[cycle - 1][pin])
        changes += states[0][pin]
        activity[pin] = (changes / (workload_ns * 1e-9), high / workload_ns)
    activity["A_CLK"] = ((2 * CYCLES) / (workload_ns * 1e-9), 0.5)

    # sign-off's product of duties, for the instance table
    internal = 0.0
    for pin, groups in pins.items():
        for when, rise, fall in groups:
            if rise is None and fall is None:
                continue
            condition = macro_power.Condition(when or "1")
            energies = [value for value in (rise, fall) if value is not None]
            duties = {name: activity[name][1] for name in condition.pins}
            internal += sum(energies) / len(energies) * 1e-12 * activity[pin][0] * condition.duty(duties)
    (good / "power" / "instances.tsv").write_text(
        "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
        f"{INSTANCE}\t{CELL}\t{internal}\t0.0\t0.0\t{internal}\n")
    (good / "activity" / "activity.tcl").write_text("".join(
        f'set "::so::activity({INSTANCE}.{pin.replace("[", chr(92) + "[").replace("]", chr(92) + "]")})" '
        f'{{{density:g} {duty:g}}}\n' for pin, (density, duty) in sorted(activity.items())))
    (good / "report.json").write_text(json.dumps({"figures": {
        "power_mw": 10.0, "workload_ns": workload_ns, "bench_frame_cycles": CYCLES}}))

    traced = sorted(set(clocks & set(pins)) | {name for groups in pins.values() for when, _, _ in groups
                                 if when for name in macro_power.Condition(when).pins})
    write_waveform(folder / "good.vcd", states, traced)

    reads = sum(1 for cycle in range(CYCLES - 1) if states[cycle] == {"A_MEN": 1, "A_REN": 1, "A_WEN": 0})
    writes = sum(1 for cycle in range(CYCLES - 1) if states[cycle] == {"A_MEN": 1, "A_REN": 0, "A_WEN": 1})
    expected = (reads * READ_PJ + writes * WRITE_PJ) * 1e-12 / (workload_ns * 1e-9) * 1e3
    (folder / "expected.json").write_text(json.dumps({"own_clock_mw": expected, "reads": reads,
                                                      "writes": writes}) + "\n")

    # bad inputs
    shutil.copytree(good, folder / "bad_condition")
    text = (good / "power" / "macro0.lib").read_text()
    if 'when : "A_MEN  & !A_WEN & A_REN";' not in text:
        raise SystemExit("fixture: the read condition is not in the library")
    (folder / "bad_condition" / "power" / "macro0.lib").write_text(
        text.replace('when : "A_MEN  & !A_WEN & A_REN";', 'when : "A_MEN  & !A_WEN && A_REN";', 1))
    write_waveform(folder / "missing_pin.vcd", states, traced, drop="A_REN")
    write_waveform(folder / "short.vcd", states, traced, end_cycle=CYCLES // 2)


if __name__ == "__main__":
    main()

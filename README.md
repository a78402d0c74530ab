# mre: marker reconstruction engine

`mre` is the optical marker reconstruction engine of a motion-capture camera hub. It takes the
2-D centroids of up to eight cameras (128 a frame each), matches the centroids that image the
same marker along epipolar lines, triangulates each match in 3-D by least squares, and tracks
every marker from frame to frame, at 360 frames/s. It is one flat block on IHP SG13G2 with a
reduced cell list, clocked at 118 MHz (APB at 50 MHz), with nine SRAM macros, in an outline of
2415.84 x 1610.28 um. Releases 1.0 to 1.2 have two lanes (`LANES` = 2), releases 2.0 and 2.1
four.

![routed layout of release 2.1, drawn by make lp4-small-picture from the layout of run 42](runs/r42_lp4_small.png)

## Targets and results

Every release below gave `SIGNOFF PASS` in its whole sign-off and in its release run, and all
five were rebuilt from an empty `build/` and signed off again in one `make signoff` (run 42,
commit 70840d6, and run 46, commit 778f0cf), with each DEF equal to its release's. Slack is
in ns, at the slow (1.08 V, 125 C) and the fast (1.32 V, -40 C) corner, with sign-off's
extracted parasitics and 5% derates. In shift and capture the clock muxes give both domains
the 25 MHz test clock. The release notes (`doc/releases.rst`) give each release's full table and history.

| target | limit | 1.0 | 1.1 | 1.2 | 2.0 | 2.1 |
|---|---|---|---|---|---|---|
| release commit | - | 7c1d3e9 | aacae1a | 3b4b55f | 7ab53c0 | 9e25d83 |
| runs of the figures | - | 10, 12 to 14, 35, 36, 42 | 17, 18, 27, 35, 36, 42 | 22 to 24, 27, 35, 36, 42 | 30 to 32, 35, 36, 42 | 38 to 40, 42, 43 |
| setup, functional, core clock 118 MHz, slow / fast | 0 | 1.036 / 3.192 | 0.613 / 3.196 | 1.211 / 3.134 | 0.547 / 2.903 | 1.300 / 3.149 |
| setup, functional, APB clock 50 MHz, slow / fast | 0 | 9.469 / 10.282 | 9.467 / 10.281 | 9.225 / 10.157 | 9.071 / 10.151 | 9.234 / 10.203 |
| hold, functional, core clock 118 MHz, slow / fast | 0 | 0.196 / 0.056 | 0.318 / 0.101 | 0.227 / 0.065 | 0.192 / 0.058 | 0.118 / 0.025 |
| hold, functional, APB clock 50 MHz, slow / fast | 0 | 0.431 / 0.138 | 0.431 / 0.138 | 0.416 / 0.134 | 0.307 / 0.099 | 0.384 / 0.120 |
| setup, shift, slow / fast | 0 | 27.300 / 28.816 | 27.224 / 28.784 | 26.986 / 28.694 | 26.666 / 28.635 | 26.985 / 28.759 |
| hold, shift, slow / fast | 0 | 0.196 / 0.056 | 0.318 / 0.101 | 0.227 / 0.065 | 0.192 / 0.058 | 0.118 / 0.025 |
| setup, capture, slow / fast | 0 | not a mode of 1.0; no failing endpoint (run 14) | 27.224 / 28.784 | 26.986 / 28.694 | 26.666 / 28.635 | 26.985 / 28.759 |
| hold, capture, slow / fast | 0 | as above | 0.318 / 0.101 | 0.227 / 0.065 | 0.192 / 0.058 | 0.118 / 0.025 |
| banned cells in every netlist | 0 | 0 | 0 | 0 | 0 | 0 |
| hold buffers, share of cell area | 8% | 1.63% | 1.67% | 1.44% | 0.92% | 1.12% |
| static IR drop, worst of five chip grids (`south`), sign-off's power / own count | 3% | 0.442% / 0.501% | 0.445% / 0.503% | 0.396% / 0.454% | 0.503% / 0.561% | 0.410% / 0.410% |
| bank read to match flag, cycles | 7 | 7 | 7 | 7 (1.1's RTL) | 7 | 7 |
| frame time, eight cameras at 128 centroids, cycles | 327,777; 200,000 from 2.0 | 291,699 | 291,699 | 291,699 | 182,941 | 182,941 |
| outline and pins | 3,890,200 um2; pins of 1.1 from 1.2 | 2415.84 x 1610.28 um | 1.0's (frozen check) | 1.1's (frozen check) | 1.1's (frozen check) | 1.1's (frozen check) |
| DRC and LVS (sign-off, macros as black boxes) | no marker | none | none | none | none | none |
| kit's DRC deck at the macro edges | no marker | none | none | none | none | none |
| power on sign-off's count, mW (goal) | goal of each release | 44.695 | 45.037 | 40.391 (42.50) | 50.223 (51.0) | 40.502 (48.0) |
| power on the own count of the macros, mW (goal) | goal of each release | 50.402 | 50.743 | 46.098 (none) | 56.613 (none) | 40.502 (48.0) |
| logic cells | estimate 31,000 | 42,444 (sign-off: 42,435) | 42,695 | 42,220 | 49,002 | 49,999 |
| cells at synthesis, sign-off's count | 62,000 | 44,759 | 44,945 | 44,590 | 51,792 | 52,646 |
| RTL coverage, lines / branches | 90% / 90% | 99.8% / 98.9% | 99.83% / 98.88% | 99.83% / 98.88% | 99.83% / 99.02% | 99.83% / 99.00% |
| mutants caught, all / control | 85% / 70% | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | 30 of 30 / 20 of 20 |

The goals of 1.2 and 2.0 were set and met on sign-off's count. Sign-off's power check counts
a macro's read condition as the product of two nearly equal duties, so it undercounts the
macros, and the own count (`scripts/macro_power.py`, run 35) is the figure that chip
integration budgets. From 2.1 on, sign-off takes the own count's correction, so both counts
agree. The 2.1 column's port groups are in the open items below.

## Which release to take

A new chip takes release 2.1 for four lanes or release 1.2 for two. Both keep 1.1's ports,
pin positions, outline, macro places and power grid, so either drops into the same place.
Releases 1.0, 1.1 and 2.0 are superseded and stay buildable.

| release | lanes | use | hand-off target | views folder | sign-off configuration |
|---|---|---|---|---|---|
| 2.1 | 4 | new chips, four lanes | `make lp4-handoff` | `build/lp4/handoff/` | `signoff/mre_lp4.toml` |
| 1.2 | 2 | new chips, two lanes | `make lp-handoff` | `build/lp/handoff/` | `signoff/mre_lp.toml` |
| 2.0 | 4 | superseded by 2.1 | `make l4-handoff` | `build/l4/handoff/` | `signoff/mre_l4.toml` |
| 1.1 | 2 | superseded by 1.2 | `make eco-handoff` | `build/eco/handoff/` | `signoff/mre_eco.toml` |
| 1.0 | 2 | superseded by 1.1 | `make handoff` | `build/handoff/` | `signoff/mre.toml` |

Each views folder holds the GDS, the final netlist and DEF, SPEF and Liberty views at the
slow, typical and fast corners, the LEF abstract, the constraints of each mode, the cell
report and the scan chain definition, each read back by the target that writes it. The
integration notes (`doc/integration.rst`) describe them.

## Building and testing

The test command is `make ci`. It runs the RTL checks of sign-off, the four-state reset
check, synthesis and the layout flow of every release through global placement with the
early sign-off, equivalence, the floorplan and scan check, 1.2's layout to GDS with its
hand-off, and the bad inputs of the project's own checks. It builds the cell list and the
patched source copies first and then runs its 37 steps in six lanes side by side, which
takes 336 s on this machine's 15 cores from an empty `build/` (run 45). `.ci/run` installs
what a fresh machine lacks and calls it.

`make signoff` rebuilds every release from the checkout to GDS, runs the project's own
checks and the whole sign-off of each configuration in `signoff/`, and after each sign-off
the own count of macro power. The hand-off targets above build and read back each release's
views from its final layout. Build output goes to `build/`, which may be a link to a cache
folder. The release notes list every make target by release.

Required tools: the `signoff` command, which is the project's sign-off, the four tools named in
`tools/README.rst` (synthesis, the router, the simulator and the equivalence checker),
Verilator, OpenROAD, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. Everything
that names the four tools is in `tools/`.

## Documents

- `doc/releases.rst`: release notes, the targets of each release, and the open items
- `doc/specification.rst`: function and bit-exact arithmetic
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/microarchitecture.rst`: modules, memory wrappers and internal signals
- `doc/physical.rst`: floorplan, power grid, clocks, scan, timing constraints and exceptions
- `doc/integration.rst`: what chip integration needs
- `doc/design_review.rst`: review cases and the tests that cover them
- `tests/README.rst`, `tests/cases/README.rst`: the testbench runs and the generated cases
- `runs/runs.rst`: every run that decided something, each with its record

## Closed and open

Closed: every release gave `SIGNOFF PASS` and passed its release run with nothing open, and
one `make signoff` rebuilds all five from an empty `build/` (runs 42 and 46). The capture cycle that
1.0 did not time is a mode from 1.1 on (runs 14 and 17). Every hand-off target writes its
scan chain definition as a view and reads it back from the final netlist (run 44). 2.1's
port groups are measured on sign-off's parasitics beside the flow's (run 43).

Releases 1.0 to 2.0 are signed off. Release 2.1 misses one target of its own by 1 ps on
sign-off's parasitics (the first item below), found after its release run, so it is signed
off by the command but not by the project's own scripts. Its layout is not changed for it.

Open, each with its section of the release notes (section Open items). The first is a miss
of a target that the project's own script measures, and stands in `signoff/pending`, which
holds no row of a sign-off check:

- 2.1's centroid port group spreads 0.101 ns on sign-off's parasitics, 1 ps over its bound (Port groups of 2.1 on sign-off's parasitics)
- 2.1's fast-corner hold is +0.025 ns (Fast-corner hold of 2.1)
- 2.1's reset patch rests on the side-by-side compare and random starts, not on the proof (Reset patch of 2.1 and the equivalence proof)
- 2.0's RTL fails 50 of 192 random-start simulations (Random starts of 2.0's RTL)
- 2.0's mutant `u_group.member[59]` is caught by no test (Surviving mutant of 2.0)
- 2.0's centroid inputs spread 0.251 ns (Centroid port group of 2.0)
- sign-off's count undercounts macro power in 1.0 to 2.0 (Macro power on sign-off's count)
- no test patterns come with any release (Scan chains and patterns of 1.2; of 2.0 and 2.1)
- the cell count is 37% above the estimate (Cell count above the estimate)
- 91 compare points rest on random cycles (Compare points resting on random cycles)
- the bench does not run test mode (Test mode in the bench)
- a false stall of the claim hazard check is not counted (False stall of the claim hazard check)
- the macro edges rest on the kit's deck (Macro edges in DRC and LVS)
- the IR figure rests on a chip grid (Chip grid of the IR figure)
- sign-off's own notes on what it leaves out (What sign-off leaves out)
- 1.0 and 1.1 have functional timing views only (Timing views of shift and capture for 1.0 and 1.1)
- 1.0 and 1.1 keep ideal-clock views (Ideal-clock views of 1.0 and 1.1)
- fast-corner hold of 1.0 and 1.1 (Fast-corner hold of 1.0 and 1.1)
- 1.1's setup slack is 0.613 ns (Setup slack of 1.1)
- the ECO's clock leaves were ranked without wire parasitics (Clock leaves of the ECO's flops)
- the floorplan check was not run on the ECO layout (Floorplan and scan check on the ECO layout)
- one saturation mutant of 1.1 is caught outside sign-off (Saturation mutant of 1.1)
- 1.2 leaves wide groups ungated (Groups left ungated in 1.2)
- 1.2's capture hold is 0.065 ns (Capture hold of 1.2)
- 1.2 has 2,731 tie cells (Tie cells of 1.2)
- 1.2 keeps the 291,699-cycle frame (Frame time of 1.2)
- power recovery by sizing was taken out (Power recovery by sizing)
- the lane region's trial layouts carry no power figure (Trial layouts of the lane region)
- GDS files differ between builds in their time stamps (Release digests)
- sign-off's lock check reads not applicable in a worktree (Lock check in a worktree)
- the block is one level, with no separate flat run (Flat timing)

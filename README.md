# mre: marker reconstruction engine

`mre` is the optical marker reconstruction engine of a motion-capture camera hub. It takes the
2-D centroids of up to eight cameras (128 a frame each), matches the centroids that image the
same marker along epipolar lines, triangulates each match in 3-D by least squares, and tracks
every marker from frame to frame, at 360 frames/s. It is one flat block on IHP SG13G2 with a
reduced cell list, clocked at 118 MHz (APB at 50 MHz), with nine SRAM macros, in an outline of
2415.84 x 1610.28 um. Releases 1.0 to 1.3 have two lanes (`LANES` = 2), releases 2.0 to 2.2
four.

![routed layout of release 2.2, drawn by make lp4-small-picture from the layout of run 51](runs/r51_lp4_small.png)

## Targets and results

Releases 1.3 and 2.2 are the parts that a new chip takes, each on a layout of its own with
the two mends (run 47). Both gave `SIGNOFF PASS` in their whole sign-off: 1.3 at commits
932df66 and 2a38f16 (runs 48 and 52), 2.2 at commit 9d3ace5 (run 51). Releases 1.0, 1.1
and 2.0 gave `SIGNOFF PASS` in their whole sign-off and release run, and were rebuilt from an empty `build/` and signed off again in one `make signoff` (runs
42 and 46), each DEF equal to its release's. Slack is in ns, at the slow (1.08 V, 125 C) and
the fast (1.32 V, -40 C) corner, with sign-off's extracted parasitics and 5% derates. In shift
and capture the clock muxes give both domains the 25 MHz test clock. The release notes
(`doc/releases.rst`) give each release's full table and history, 1.2's and 2.1's among them.

| target | limit | 1.3 | 2.2 | 1.0 | 1.1 | 2.0 |
|---|---|---|---|---|---|---|
| lanes | 2 to 4 | 2 | 4 | 2 | 2 | 4 |
| layout and sign-off commit | - | af40cd3, signed off at 2a38f16 | 2123b3e, signed off at 9d3ace5 | 7c1d3e9 | aacae1a | 7ab53c0 |
| runs of the figures | - | 47, 48, 52, 54 | 47, 51, 54 | 10, 12 to 14, 35, 36, 42 | 17, 18, 27, 35, 36, 42 | 30 to 32, 35, 36, 42 |
| setup, functional, core clock 118 MHz, slow / fast | 0 | 0.155 / 2.969 | 0.114 / 2.987 | 1.036 / 3.192 | 0.613 / 3.196 | 0.547 / 2.903 |
| setup, functional, APB clock 50 MHz, slow / fast | 0 | 9.156 / 10.145 | 8.842 / 10.039 | 9.469 / 10.282 | 9.467 / 10.281 | 9.071 / 10.151 |
| hold, functional, core clock 118 MHz, slow / fast | 0 | 0.381 / 0.112 | 0.340 / 0.100 | 0.196 / 0.056 | 0.318 / 0.101 | 0.192 / 0.058 |
| hold, functional, APB clock 50 MHz, slow / fast | 0 | 0.393 / 0.128 | 0.406 / 0.130 | 0.431 / 0.138 | 0.431 / 0.138 | 0.307 / 0.099 |
| setup, shift, slow / fast | 0 | 26.051 / 28.324 | 27.085 / 28.733 | 27.300 / 28.816 | 27.224 / 28.784 | 26.666 / 28.635 |
| hold, shift, slow / fast | 0 | 0.382 / 0.112 | 0.340 / 0.100 | 0.196 / 0.056 | 0.318 / 0.101 | 0.192 / 0.058 |
| setup, capture, slow / fast | 0 | 26.051 / 28.324 | 27.085 / 28.733 | not a mode of 1.0; no failing endpoint (run 14) | 27.224 / 28.784 | 26.666 / 28.635 |
| hold, capture, slow / fast | 0 | 0.381 / 0.112 | 0.340 / 0.100 | as above | 0.318 / 0.101 | 0.192 / 0.058 |
| banned cells in every netlist | 0 | 0 | 0 | 0 | 0 | 0 |
| hold buffers, share of cell area | 8% | 1.27% | 2.78% | 1.63% | 1.67% | 0.92% |
| static IR drop, sign-off's power | 3% | 0.394% on the worst of five grids (`south`) | 0.420% on the worst of five grids (`south`) | 0.442% on the worst of five grids (`south`) | 0.445% (`south`) | 0.503% (`south`) |
| bank read to match flag, cycles | 7 | 7 (1.1's lanes) | 7 | 7 | 7 | 7 |
| frame time, workload (eight cameras at 128 centroids), cycles | 327,777 (2 lanes); 200,000 (4 lanes) | 230,792 | 116,156 | 291,699 | 291,699 | 182,941 |
| frame time, strict frame of the worst frames run, cycles | as above | 243,846 | 180,309 | not bounded | not bounded | not bounded |
| worst frame derived from the cycle counts, cycles | as above | 271,242 | 191,874 | none | none | none |
| outline and pins | 3,890,200 um2; pins of 1.1 from 1.2 on | 1.1's (frozen check) | 1.1's (frozen check) | 2415.84 x 1610.28 um | 1.0's (frozen check) | 1.1's (frozen check) |
| DRC and LVS (sign-off, macros as black boxes) | no marker | none | none | none | none | none |
| kit's DRC deck at the macro edges | no marker | not run | not run | none | none | none |
| power on sign-off's count, mW (goal) | goal of each release | 41.187 (42.50) | 44.316 (48.0) | 44.695 | 45.037 | 50.223 (51.0) |
| power on the own count of the macros, mW (goal) | goal of each release | 47.079 (none) | 44.316 (48.0) | 50.402 | 50.743 | 56.613 (none) |
| logic cells | estimate 31,000 | 69,340 | 77,321 | 42,444 (sign-off: 42,435) | 42,695 | 49,002 |
| cells at synthesis, sign-off's count | planned 62,000 (sign-off: at most 1.5 times) | 72,002 | 80,164 | 44,759 | 44,945 | 51,792 |
| RTL coverage, lines / branches | 90% / 90% | 99.70% / 98.56% | 99.71% / 98.40% | 99.8% / 98.9% | 99.83% / 98.88% | 99.83% / 99.02% |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 19 of 20 | 30 of 30 / 19 of 20 | 30 of 30 / 20 of 20 | 30 of 30 / 20 of 20 | 29 of 30 / 20 of 20 |

The goals of 1.3 (set for 1.2) and 2.0 were set and met on sign-off's count. Sign-off's power
check counts a macro's read condition as the product of two nearly equal duties, so it
undercounts the macros, and the own count (`scripts/macro_power.py`, run 35) is the figure
that chip integration budgets. 2.2 passes sign-off the own count's correction, generated
from its own workload, so both counts agree. The cell counts of 1.3 and 2.2 are above the
planned size, which the earlier releases kept as a ceiling, because of the triangulation unit
that bounds the frame time (release notes, section Cell count above the planned size).

## Which release to take

A new chip takes release 2.2 for four lanes or release 1.3 for two. Both keep 1.1's ports,
pin positions, outline, macro places and power grid, so either drops into the same place.
They mend two faults of 1.2 and 2.1: a frame whose groups run many removals could exceed the
frame limit, and an `rst_n` falling just before a `pclk` edge could end an APB access with
OKAY and read data 0. Both are signed off. Releases 1.0, 1.1 and 2.0 are superseded and stay
buildable. Releases 1.2 and 2.1 are superseded by 1.3 and 2.2 and are built at their own commits, 3b4b55f and
9e25d83, whose scripts and patches are all still in the tree.

| release | lanes | use | hand-off target | views folder | sign-off configuration |
|---|---|---|---|---|---|
| 2.2 | 4 | new chips, four lanes | `make lp4-handoff` | `build/lp4/handoff/` | `signoff/mre_lp4.toml` |
| 1.3 | 2 | new chips, two lanes | `make lp-handoff` | `build/lp/handoff/` | `signoff/mre_lp.toml` |
| 2.0 | 4 | superseded by 2.2 | `make l4-handoff` | `build/l4/handoff/` | `signoff/mre_l4.toml` |
| 1.1 | 2 | superseded by 1.3 | `make eco-handoff` | `build/eco/handoff/` | `signoff/mre_eco.toml` |
| 1.0 | 2 | superseded by 1.1 | `make handoff` | `build/handoff/` | `signoff/mre.toml` |

Each views folder holds the GDS, the final netlist and DEF, SPEF and Liberty views at the
slow, typical and fast corners, the LEF abstract, the constraints of each mode, the cell
report and the scan chain definition, each read back by the target that writes it. The
integration notes (`doc/integration.rst`) describe them.

## Building and testing

The test command is `make ci`. It runs the RTL checks of sign-off, the four-state reset
check, synthesis and the layout flow of every release through global placement with the
early sign-off, equivalence, the floorplan and scan check, 1.3's layout to GDS with its
hand-off, the worst frames and the reset race on 1.3 and 2.2, and the bad inputs of the
project's own checks, among them both runs on the parts as released before the mends. It
builds the cell list and the five patched source copies first and then runs its 42
steps in eight lanes side by side, which takes 805 s on this machine's 15 cores from an
empty `build/`, beside a whole sign-off of 2.2 (run 53). `.ci/run` installs what a fresh
machine lacks and calls it.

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

Closed: releases 1.3 and 2.2 mend the two faults of 1.2 and 2.1. Their triangulation unit
bounds the frame for every scene, and the worst frame derived from its cycle counts is
271,242 cycles at two lanes and 191,874 at four, within the limits; the APB domain sees the
core reset's assertion only through two `pclk` flops. The worst frames run and the reset race
fail on 1.2 and 2.1 and pass on 1.3 and 2.2 (runs 47 to 49). Both parts gave `SIGNOFF PASS`
in their whole sign-off (runs 51 and 52), with every scan chain of 2.2 but chain 5 starting
and ending on an ungated flop and every port group of 2.2 within 0.10 ns on sign-off's
parasitics (run 51), and `make lp-handoff` and `make lp4-handoff` read back every view of
both parts. Releases 1.0, 1.1 and 2.0 gave `SIGNOFF PASS` and passed their release runs, and
one `make signoff` rebuilt them from an empty `build/` (runs 42 and 46). The capture cycle
that 1.0 did not time is a mode from 1.1 on (runs 14 and 17). Every hand-off target writes
its scan chain definition as a view and reads it back from the final netlist (run 44).

Releases 1.0, 1.1, 2.0, 1.3 and 2.2 are signed off, and `signoff/pending` is empty.

Open, each with its section of the release notes (section Open items):

- 2.2's scan port group spreads 0.112 ns on the flow's extraction, which the hand-off SPEF carries, against 0.099 ns on sign-off's (Port groups of 2.2 on the flow's extraction)
- the cell counts of 1.3 and 2.2 are above the planned size of 62,000 (Cell count above the planned size)
- the worst frame rests on three terms measured in one frame, and the worst frames run has no tracking-bound frame (Worst frames beyond the testbench's)
- two mutants of the triangulation unit survive on 1.3 and one on 2.2, judged unobservable by reading only (Surviving mutants of 1.3 and 2.2)
- the reset race drops rst_n only (Reset race of 1.3 and 2.2)
- 1.3 and 2.2 have no finished run of the kit's deck at the macro edges, no insertion delay tables of 1.3 and no release runs (Checks not run on 1.3 and 2.2)
- 2.1's reset patch, kept in 2.2, rests on the side-by-side compare and random starts, not on the proof (Reset patch of 2.1 and the equivalence proof)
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
- power recovery by sizing was taken out (Power recovery by sizing)
- the lane region's trial layouts carry no power figure (Trial layouts of the lane region)
- GDS files differ between builds in their time stamps (Release digests)
- sign-off's lock check reads not applicable in a worktree (Lock check in a worktree)
- the block is one level, with no separate flat run (Flat timing)

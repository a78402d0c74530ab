# mre: marker reconstruction engine

`mre` is the optical marker reconstruction engine of a motion-capture camera hub. It takes the
2-D centroids of up to eight cameras (128 a frame each), matches the centroids that image the
same marker along epipolar lines, triangulates each match in 3-D by least squares, and tracks
every marker from frame to frame, at 360 frames/s. It is one flat block on IHP SG13G2 with a
reduced cell list, clocked at 118 MHz (APB at 50 MHz), with nine SRAM macros and two lanes
(`LANES` = 2), or four in releases 2.0 and 2.1.

![routed layout of release 2.1, run 38](runs/r38_lp4_final.png)

Five releases stand in this repository, each named by the commit at which it was signed off.

- **Release 1.0** (commit 7c1d3e9) is the block as first signed off: `make signoff` from an
  empty `build/` gave `SIGNOFF PASS` (runs 10 and 12), and the release run of the sign-off
  command passed with nothing open on the run 12 layout (run 13). Its RTL is frozen at
  commit e94ac24 (`LANES` = 2), its outline at 2415.84 x 1610.28 um (3.890 mm2), with the PLL
  keep-out in the northeast corner. Its RTL, constraints and flow scripts are not edited
  afterwards, and `make signoff` still rebuilds and signs off its database.
- **Release 1.1** adds one read-only register, FRAME_CYCLES at 0x060 (the core cycles of the
  last completed frame), and revision 0x02 in the ID register, as a functional ECO on the
  routed database of release 1.0, and signs off the capture cycle of scan as a third timing
  mode. The RTL and bench changes are patches in `eco/`, which make applies to a copy of the
  frozen sources; the ECO is a sequence of scripted stages on the 1.0 database with its own
  sign-off configuration (`signoff/mre_eco.toml`), whose frozen table keeps the ports, pins,
  pin order, outline, placement and clock tree of 1.0. Release 1.1 is
  commit aacae1a: the whole sign-off of the ECO passed (run 17, `SIGNOFF PASS mre-eco`),
  and its release run passed with nothing open (run 18).
- **Release 1.2** is the block of release 1.1 laid out again for power, with the same
  function, register map, ports, pin positions, outline, macro placement, power grid, modes
  and port budgets. Synthesis infers 87 clock gates with test enable on the SRAM read-data
  registers, the layout places each gate at its registers, drives the clock leaves with the
  smallest buffer that meets the slew limit, repairs hold in the capture scenes too and
  stitches the scan chains again with chain 5's ends fixed. It draws 40.391 mW on
  the sustained workload against 45.037 mW for 1.1 (10.3% less), under its goal of 42.50 mW
  set from the power split of 1.1 before its first layout (runs 20 to 23). Its sign-off configuration is
  `signoff/mre_lp.toml`, its targets are in `lp/lp.mk`, and it is commit 3b4b55f: its
  release run passed with nothing open (run 24).
- **Release 2.0** is the four-lane derivative (`LANES` = 4) in 1.1's outline, pins, macro
  places and grid, so that a chip takes it in place of 1.2. Its RTL is a copy of the
  released sources with three patches of its own in `l4/`: the lane count (in the top and
  the model, with the cases made again), a triangulation that fetches each view's
  calibration rows as the view before frees them, and a clock gate on the register unit's
  configuration registers. Its worst workload frame takes 182,941 cycles (1.55 ms) against
  the goal of 200,000 and 1.2's 291,699. The lanes stand in a region of their own east of
  channel A's mouth. Its sign-off configuration is `signoff/mre_l4.toml` (`mre-l4`), its
  targets are in `l4/l4.mk`, and it is commit 7ab53c0 (runs 28 to 33).
- **Release 2.1** is the power recovery of the four-lane part: 2.0's function, results,
  register map, ID word, latency and frame time in 1.1's outline, pins, macro places and
  grid, so that a chip takes it in place of 2.0 or 1.2. Its copy adds three patches in
  `lp4/`: twelve RTL clock gates on the widest rarely loaded register groups, no bank read
  for a candidate that is already claimed, and the gated registers with a reset clocked
  during reset. It draws 40.502 mW on the workload with every macro counted at its
  simulated rate, against 56.613 mW for 2.0 on the same count (28% less), under its goal of
  48.0 mW. Its sign-off configuration is `signoff/mre_lp4.toml` (`mre-lp4`), its targets are
  in `lp4/lp4.mk`, and it is commit 9e25d83 (runs 37 to 40; all five releases rebuilt from
  an empty `build/` and signed off in one `make signoff`, run 42).

## Targets of release 1.0

Figures are from run 12 (commit 8958cb6) unless the row names another run; run 12 rebuilt
the layout from an empty `build/` and repeated every figure of sign-off and of the project's
own checks that run 10 (commit c774e43) gave. Sign-off figures are at the slow (1.08 V,
125 C), typical and fast corners with extracted parasitics and 5% derates, over the
functional and the shift mode.
| target | limit | measured | run |
|---|---|---|---|
| core clock, all modes and corners | 118 MHz (8.474 ns) | setup slack +1.036 ns | 12 |
| APB and test clocks | 50 MHz, 25 MHz | met (within the same slack figures) | 12 |
| hold, all modes and corners | 0 ns | +0.056 ns | 12 |
| banned cells in every netlist | 0 | 0 (synthesis, placed and final netlists) | 12 |
| hold buffers | under 8% of cell area | 1.63% (2,111 buffers) | 12 |
| static IR drop | under 3% a rail | 0.050% VDD, 0.047% VSS (chip grid of the integration notes) | 12 |
| frame time, eight cameras at 128 centroids | 327,777 cycles | 291,699 | 12 |
| candidate bank read to match flag | 7 cycles | 7 | 12 (latency bench) |
| outline | 3,890,200 um2 at most | 2415.84 x 1610.28 um, 3,890,179 um2 | 12 |
| utilization at the floorplan | 52% | 52.02% (57.9% routed) | 3, 12 |
| standard cells | about 31,000 (estimate) | 42,444 logic cells | 12 |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.9% branches | 12 |
| mutants caught | 85% of all, 70% of control | 30 of 30, 20 of 20 | 12 |
| DRC, LVS, antenna, routing | no marker | none (sign-off, macros as black boxes); kit deck at the macro edges: none | 12 |

## Targets of release 1.1

Figures are from run 17 (the whole sign-off of `signoff/mre_eco.toml` on the ECO layout of
commit ef01123, which aacae1a repeats) unless the row names another run, over the
functional, shift and capture modes at the three corners. The limits are those of release
1.0; the ECO's own targets bound the figures of the frozen check and were set before its
first sign-off.

| target | limit | measured | run |
|---|---|---|---|
| core clock, three modes and corners | 118 MHz (8.474 ns) | setup slack +0.613 ns (1.0: +1.036 ns) | 17 |
| hold, three modes and corners | 0 ns | +0.101 ns (1.0: +0.056 ns) | 17 |
| capture mode of scan | timed, no miss | no failing endpoint on 1.0 (run 14) or 1.1; hold +0.101 ns | 14, 17 |
| banned cells in the ECO netlist and its hold fixes | 0 | 0 (patched synthesis, ECO netlist and DEF) | 16 |
| hold buffers | under 8% of cell area | 1.67% (2,190 buffers, 79 of them new) | 16 |
| static IR drop | under 3% a rail | 0.050% | 17 |
| frame time, eight cameras at 128 centroids | 327,777 cycles | 291,699; FRAME_CYCLES equal to the bench's figure on every frame | 17 |
| outline, ports, pins, pin order | unchanged | unchanged (frozen check) | 17 |
| placement and clock tree of 1.0 | unchanged but for the listed cells | 0 cells moved; 128 removed and 48 flops and 3 leaf buffers added, each listed | 17 |
| cells added | 1,400 | 1,151 | 17 |
| cells removed | 200 | 128 | 17 |
| nets rerouted | 4,000 | 2,521 | 17 |
| RTL coverage | 90% lines and branches | 99.83% lines, 98.88% branches | 17 |
| mutants caught | 85% of all, 70% of control | 30 of 30, 20 of 20; 4 of 5 in the new logic over 16 draws, the fifth caught by `make eco-saturation` | 17 |
| DRC, LVS, antenna, routing | no marker | none (sign-off, macros as black boxes) | 17 |

## Targets of release 1.2

Figures are from run 23 (the whole sign-off of `signoff/mre_lp.toml` on the layout of
run 22) unless the row names another run, over the functional, shift and capture modes at
the three corners. The limits are those of releases 1.0 and 1.1; the power goal is
release 1.2's own, set in run 20 before its first layout.

| target | limit | measured | run |
|---|---|---|---|
| power on the sustained workload | goal 42.50 mW (ceiling 42.8, aim 40.5), on sign-off's figure | 40.391 mW (1.1: 45.037); own count of the macros 46.098 mW (50.743) | 23, 35 |
| core clock, three modes and corners | 118 MHz (8.474 ns) | setup slack +1.211 ns (1.1: +0.613) | 23 |
| hold, three modes and corners | 0 ns | +0.065 ns (1.1: +0.101) | 23 |
| banned cells in every netlist | 0 | 0 (synthesis, every flow netlist and DEF) | 22 |
| hold buffers | under 8% of cell area | 1.44% (1,846 buffers; 1.1: 1.67%, 2,190) | 22 |
| static IR drop | under 3% a rail | 0.042% (200 um grid); feed points of all five grids equal to the committed tables | 22, 23 |
| frame time, eight cameras at 128 centroids | 327,777 cycles, and equal to 1.1 | 291,699 | 23 |
| outline, ports, pins, pin order | those of 1.1 | unchanged (sign-off's frozen check against the 1.1 DEF; pin and arc tables of the views equal 1.1's) | 22, 23 |
| clock gates | none behind another; test enable on `scan_en` | 147 (60 of the RTL, 87 inferred for 487 bits), none behind another, all on `scan_en` | 22 |
| scan chains | eight, within two flops; chain 5's ends as 1.1's | 1,037 to 1,038 flops; chain 5 from `u_apb.apb_rdata[19]` to `u_apb.apb_rdata[1]` | 22 |
| standard cells | about 31,000 (estimate) | 42,220 logic cells (1.1: 42,695); 54,873 cells with buffers and ties, 969,363 um2 (1.1: 55,915, 992,328 um2) | 22, 23 |
| utilization | 52% at the floorplan | 57.62% routed (1.1: 58.27%) | 22 |
| RTL coverage | 90% lines and branches | 99.83% lines, 98.88% branches | 23 |
| mutants caught | 85% of all, 70% of control | 30 of 30, 20 of 20 | 23 |
| DRC, LVS, antenna, routing | no marker | none (sign-off, macros as black boxes, the kit's extra DRC rules included) | 23 |

## Targets of release 2.0

Figures are from run 30 (the whole sign-off of `signoff/mre_l4.toml` on the 2.0 layout)
unless the row names another run, over the functional, shift and capture modes at the
three corners, with release 1.2's figure beside. The limits are those of the earlier
releases, with the frame goal of 2.0's own limits and the power goal that 2.0 set before
its first layout of the patched RTL.

| target | limit | measured (1.2) | run |
|---|---|---|---|
| frame time, eight cameras at 128 centroids | 200,000 cycles | 182,941 (291,699) | 28, 30 |
| power on the sustained workload | goal 51.0 mW, on sign-off's figure | 50.223 mW (40.391); 77.9 uJ a frame (99.8); own count of the macros 56.613 mW (46.098), 87.8 uJ (114.0) | 30, 35 |
| core clock, three modes and corners | 118 MHz (8.474 ns) | setup slack +0.547 ns (+1.211) | 30 |
| hold, three modes and corners | 0 ns | +0.058 ns (+0.065) | 30 |
| candidate bank read to match flag | 7 cycles | 7 | 30 (latency bench) |
| banned cells in every netlist | 0 | 0 (synthesis, every flow netlist and DEF) | 30 |
| hold buffers | under 8% of cell area | 0.92% (1,293 buffers; 1.44%, 1,846) | 30 |
| static IR drop | under 3% a rail | 0.119% VDD, 0.094% VSS (200 um grid) | 30 |
| outline, ports, pins, pin order | those of 1.1 | unchanged (frozen check against the 1.1 DEF; pin and functional arc tables of the views equal 1.1's) | 30 |
| scan chains | eight, within two flops; chain 5's ends as 1.1's | 1,101 to 1,103 flops; chain 5 from `u_apb.apb_rdata[19]` to `u_apb.apb_rdata[1]` | 30 |
| clock gates | none behind another; test enable on `scan_en` | 150 (63 of the RTL, 87 inferred), none behind another, all on `scan_en` | 30 |
| standard cells | ceiling 62,000 at synthesis | 49,002 logic cells, 51,792 at synthesis by sign-off's count (42,220; 44,590) | 30 |
| cells and area, routed | - | 62,359 cells, 1,072,218 um2 (54,873; 969,363) | 30 |
| utilization | - | 54.65% at the floorplan, 60.55% routed (51.96%, 57.62%) | 30 |
| RTL coverage | 90% lines and branches | 99.83% lines, 99.02% branches | 30 |
| mutants caught | 85% of all, 70% of control | 29 of 30 (the survivor found equivalent by reasoning and simulation, an open item), 20 of 20 of control | 30 |
| DRC, LVS, antenna, routing | no marker | none (sign-off, macros as black boxes, the kit's extra DRC rules included) | 30 |

## Targets of release 2.1

Figures are from run 38 (the whole sign-off of `signoff/mre_lp4.toml` on the 2.1 layout)
and run 39 (its release run) unless the row names another run, over the functional, shift
and capture modes at the three corners, with release 2.0's figure beside. Sign-off's power
of 2.1 holds the macro correction, so its figure is the own count, and 2.0's is given on
both counts.

| target | limit | measured (2.0) | run |
|---|---|---|---|
| power on the sustained workload, every macro at its simulated rate | goal 48.0 mW | 40.502 mW (own count 56.613, sign-off 50.223) | 37, 38 |
| energy a frame | - | 62.8 uJ (own count 87.8, sign-off 77.9) | 38 |
| frame time, eight cameras at 128 centroids | 182,941 cycles | 182,941 (182,941) | 38 |
| core clock, three modes and corners | 118 MHz (8.474 ns) | setup slack +1.300 ns (+0.547) | 38, 39 |
| hold, three modes and corners | 0 ns | +0.025 ns (+0.058) | 38, 39 |
| candidate bank read to match flag | 7 cycles | 7 | 38 (latency bench) |
| results, register map, ID word | 2.0's, bit for bit | every bench run equal to 2.0's copy at every clock edge; ID 0x4D520204 | 38 (side by side) |
| banned cells in every netlist | 0 | 0 (synthesis, every flow netlist and DEF) | 38 |
| hold buffers | under 8% of cell area | 1.12% (1,598 buffers; 0.92%, 1,293) | 38 |
| static IR drop, five chip grids, macro correction in | under 3% a rail | 0.063% on the 200 um grid, at most 0.410% (`south`) (0.119%, 0.503%) | 39, 40 |
| outline, ports, pins, pin order | those of 1.1 | unchanged (frozen check against the 1.1 DEF; pin and functional arc tables of the views equal 1.1's) | 38 |
| scan chains | eight, within two flops; chain 5's ends as 1.1's | 1,101 to 1,103 flops; chain 5 from `u_apb.apb_rdata[19]` to `u_apb.apb_rdata[1]` | 38 |
| core tree spread over each port group, slow corner | 0.10 ns | at most 0.099 ns (centroid inputs; 0.251) | 38 |
| clock gates | none behind another; test enable on `scan_en` | 162 (75 of the RTL, 87 inferred), none behind another, all on `scan_en` | 38 |
| standard cells | ceiling 62,000 at synthesis | 49,999 logic cells, 52,646 at synthesis (49,002; 51,792) | 38 |
| cells and area, routed | - | 64,036 cells, 1,079,887 um2 (62,359; 1,072,218) | 38 |
| utilization | - | 55.75% at the floorplan, 60.77% routed (54.65%, 60.55%) | 38 |
| RTL coverage | 90% lines and branches | 99.83% lines, 99.00% branches | 38 |
| mutants caught | 85% of all, 70% of control | 30 of 30, 20 of 20 | 38 |
| DRC, LVS, antenna, routing | no marker | none (sign-off, the kit's extra rules in the whole run); the kit's deck at the macro edges finds none | 38, 40 |

## Power on two counts

Sign-off's power check takes the probability of each power condition of a macro's Liberty
model as the product of its pins' duties. A macro's memory enable and read enable are
nearly the same signal, and on the banks' port B they are one net, so sign-off counts a read
in d x d of the cycles instead of d, and an idle condition that never holds in d (1 - d).
Run 35 traced this term by term for the banks of 1.2 and 2.0, the calibration RAM and the
position table of 2.0: the product of duties gives each instance's figure in sign-off's
table to the fifth decimal of a milliwatt. The project's own count (`scripts/macro_power.py`,
run after each release's sign-off) counts the clock edges of the workload's waveform at
which each condition holds and replaces sign-off's share for the nine macros, keeping the
rest of sign-off's figure. From release 2.1 on, sign-off takes each macro's difference
from a file generated from the release's own workload (`signoff/mre_lp4_macro.toml`), so
its figure and the own count agree.

| release | sign-off (mW) | own count (mW) | energy a frame, sign-off / own (uJ) | goal | run |
|---|---|---|---|---|---|
| 1.0 | 44.695 | 50.402 | 110.5 / 124.6 | - | 35 |
| 1.1 | 45.037 | 50.743 | 111.3 / 125.4 | - | 35 |
| 1.2 | 40.391 | 46.098 | 99.8 / 114.0 | 42.50 mW on sign-off's figure | 35 |
| 2.0 | 50.223 | 56.613 | 77.9 / 87.8 | 51.0 mW on sign-off's figure | 35 |
| 2.1 | 40.502 | 40.502 | 62.8 / 62.8 | 48.0 mW with the macro correction | 38 |

The own count is the power that chip integration budgets (integration notes, section Power
for the chip's budget). The goals of 1.2 and 2.0 were set on sign-off's figure, from sign-off
figures of earlier layouts that carry the same under-count, so each goal stays judged on
sign-off's figure, where both passed, and neither moves. Measured one way throughout, 1.2
saves 4.65 mW on 1.1 on either count: 10.3% of sign-off's figure and 9.2% of the own. At the
own count's power (the differences passed to sign-off's power and drop checks through
`[power] macro_mw` in scratch configurations) the static IR drop stays at most 0.561% on the
coarsest chip grid, for 2.0 (run 36).

## Building and testing

The test command is `make ci`. It runs the RTL checks of sign-off (lock, design, bench,
coverage, mutants), the four-state reset check, synthesis, the layout flow through global
placement, the banned-cell report, equivalence of the placed netlist with the RTL, the scan
shift simulation of the placed netlist, the early sign-off of the placed design, the
floorplan check, the RTL checks of the release 1.1 configuration (lock, design, bench)
on the patched copy of the sources, so that the patches keep applying, and for release 1.2
the RTL checks of its configuration, the synthesis with inferred clock gates and its gating
check, its flow through global placement with the early sign-off, the floorplan check and
the chain-end check, the bad inputs of its two own checks, its layout to GDS with its
hand-off and the bad inputs of its read-backs, and for release 2.0 the RTL checks of its
configuration on the four-lane copy, the case compare, the gating check, its flow through
global placement with the early sign-off and the floorplan check, and the bad inputs of the
case compare, the chain-end and the gating checks, and the bad inputs of the macro power
count, and for release 2.1 the RTL checks of its configuration, the case compare, the
gating check, the proof of its gating patch against 2.0's copy, its flow through global
placement with the early sign-off and the floorplan check, and the bad inputs of the
side-by-side compare and of the random starts. `.ci/run` installs what a fresh machine
lacks and calls it.

`make signoff` builds every stage of release 1.0 to GDS, runs the project's own checks and
the whole sign-off of `signoff/mre.toml`, then builds the ECO on that database and runs the
ECO's own checks and the whole sign-off of `signoff/mre_eco.toml`, builds release 1.2 and
runs its own checks and the whole sign-off of `signoff/mre_lp.toml`, then builds release 2.0
and runs its own checks and the whole sign-off of `signoff/mre_l4.toml`, checks the DEFs of
1.0, 1.1, 1.2 and 2.0 against runs 13, 18, 24 and 31 (`make release-defs`), and last builds
release 2.1 and runs its own checks and the whole sign-off of `signoff/mre_lp4.toml`. After each release's sign-off the
own count of macro power runs on its workload waveform and sign-off's power folder (`make
macro-power`, `eco-macro-power`, `lp-macro-power`, `l4-macro-power`, `lp4-macro-power`, with
the report in `build/power/RELEASE/`), and for 2.1 the committed macro correction is
compared with that count (`make lp4-macro-mw-check`). Other targets of release
1.0: `make synth`, `make place`, `make sim-bench` (every bench run in both simulators),
`make sim-latency`, `make clock-insertion` (insertion delay and skew at the port registers),
`make kit-drc` (the kit's own deck around the macros; `make kit-drc-whole` on the whole
GDS), `make hold-paths`, `make route-density` and `make handoff` (GDS, final netlist and
DEF, SPEF and Liberty views at the slow, typical and fast corners, LEF abstract, the
constraints of both modes and the cell report, in `build/handoff/`, each read back as the
integration notes describe). Targets of release 1.1: `make eco-src` (the patched copy in
`build/eco/src` and its cases), `make eco-gds` (the ECO's stages to the merged GDS in
`build/eco/flow`), `make eco-own` (its own checks, the 2^24-cycle saturation run among
them), `make eco-clock-bad-input-check`, `make eco-handoff` (the views of 1.1 with the
constraints of all three modes, in `build/eco/handoff/`) and `make signoff-eco`. Targets of
release 1.2 (`lp/lp.mk`, all output in `build/lp/`): `make lp-synth`, `make lp-gds`,
`make lp-own` (its own checks), `make lp-clock-insertion` (beside 1.1's),
`make lp-handoff` (its views with those of shift and capture, each read back),
`make lp-bad-input-check`, `make lp-handoff-bad-input-check` and `make signoff-lp`.
`make lp-power-split` splits the power of its sign-off run by class, unit and load-enable
group, as `scripts/power_split.py` did for 1.1 in run 20. `make handoff-digests` builds the
views of 1.0 and 1.1 and compares them with `runs/handoff_views_1_0_1_1.sha256`. Targets of
release 2.0 (`l4/l4.mk`, all output in `build/l4/`): `make l4-src` (the four-lane copy and
its cases), `make l4-case-compare`, `make l4-frame-split` (and `make eco-frame-split` at two
lanes), `make l4-synth`, `make l4-gds`, `make l4-lane-report` (lanes by place, slack at
their registers and the trial route's guide cover over the bank column and the channels),
`make l4-own`, `make l4-clock-insertion`, `make l4-handoff`, `make l4-bad-input-check` and
`make signoff-l4`. Targets of release 2.1 (`lp4/lp4.mk`, all output in `build/lp4/`): `make
lp4-src`, `make lp4-synth`, `make lp4-gds`, `make lp4-own` (its own checks, among them `make
lp4-side-by-side`, every bench run on 2.0's copy and 2.1's with the outputs compared at every
clock edge, `make lp4-gating-equiv`, the proof of the gating patch, and `make
lp4-random-starts`, every bench run from 16 random starts), `make lp4-clock-insertion`, `make
lp4-handoff`, `make lp4-power-split`, `make lp4-macro-mw` (writes the macro correction from
the workload's count) and `make signoff-lp4`. The layout checks beyond sign-off run on any release's layout with
`FLOW_BUILD` set to its folder, such as `make kit-drc FLOW_BUILD=build/lp/flow`.
Build output goes to `build/`, which may be a link to a cache folder.

Required tools: the `signoff` command (the project's sign-off), the four tools named in
`tools/README.rst` (synthesis, the router, the simulator and the equivalence checker), Verilator,
OpenROAD, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. Everything that names the
four tools is in `tools/`.

## Release 1.0

Release 1.0 is commit 7c1d3e9. Its release run (run 13, `signoff run signoff/mre.toml
--release`) passed with nothing open on commit b844778, on the layout that `make signoff`
built from an empty `build/` at commit 8958cb6 and signed off in run 12. The three commits
hold the same RTL, constraints, flow and bench, and 7c1d3e9 adds only documents and run
records to b844778. The release's GDS has the SHA-256 digest `75346831ada9...e1e90bd`
(the record of run 13 gives it in full, with the DEF's and the final netlist's). An earlier
release run on the run 10 layout passed too (run 11). `make handoff` builds the views that
chip integration takes (GDS, final netlist, SPEF at three corners, SDC of both modes, LEF,
Liberty at slow, typical and fast, and the cell report) from that layout and reads each one
back (run 12); the integration notes describe them.

## Release 1.1

Release 1.1 is commit aacae1a. The whole sign-off of `signoff/mre_eco.toml` passed on
the ECO layout (run 17), and its release run (run 18, `signoff run signoff/mre_eco.toml
--release`) passed with nothing open on the same layout at commit aacae1a. The later
commits add only documents and run records. The ECO's stages run on the routed database of
release 1.0 in about three minutes: the patched RTL is synthesized with the release's script
and cell list, the fan-in cones of the 48 new registers and of the register unit's 32 read
data bits are copied in, the 128 cells that only the old read data used are swept, the new
cells take free sites next to the logic that they serve with every released cell locked,
the new flops join ungated core clock leaves (three of them on new leaves) and six of them
go into each scan chain, and the touched nets are routed again before setup and hold are
repaired in all three modes (physical plan, section Release 1.1 ECO; runs 15 to 17).
`make eco-handoff` builds the views of 1.1 from that layout, with the constraints of all
three modes, and reads each one back; the abstract and the timing views' pins and arcs are
those of release 1.0 (integration notes, section Release 1.1). From an empty `build/`,
`make signoff` at commit aacae1a rebuilt both layouts, with DEFs equal to those of runs 12
and 17, and gave `SIGNOFF PASS` for release 1.0 and for the ECO, with every recorded figure
repeated (run 19).

## Release 1.2

Release 1.2 is commit 3b4b55f, at which its release run (run 24, `signoff run
signoff/mre_lp.toml --release`) passed with nothing open on the layout of runs 22 and 23;
the later commits add only documents and run records. From an empty `build/`, `make
signoff` at commit 3b4b55f rebuilt all three releases, with DEFs equal to those of runs 13,
18 and 24, and gave `SIGNOFF PASS` for 1.0, 1.1 and 1.2 (run 25, 91 minutes). The power split of the 1.1 layout (run 20) found
26% of its 45.037 mW in the clock network and 42% in the registers on ungated clock
leaves, whose 334 load-enable groups it lists with width and load fraction; the goal of
42.50 mW was committed from it before any 1.2 layout was measured. Synthesis of the ECO's
patched RTL with the release script's gating switch infers 87 gates (the kit's
`sg13g2_slgcp_1`, minimum width 2 from the physical plan) for 487 bits; the layout runs the
release's stage scripts as the variant `lp`, which joins every gate's test enable to
`scan_en`, places each gate at its registers, drives the leaves with `sg13g2_buf_2`,
repairs hold in the capture scenes too and fixes chain 5's ends by name (physical plan,
section Release 1.2 power recovery; runs 21 and 22). Two measures were tried and taken
out: power recovery by sizing, which tripled the hold buffers, and an offset of the APB
tree, which broke hold between the domains (run 21). The whole sign-off of
`signoff/mre_lp.toml` passed on that layout (run 23, `SIGNOFF PASS mre-lp`): 40.391 mW, setup
+1.211 ns, hold +0.065 ns in all three modes, frame time 291,699 cycles, cell area 969,363
um2 against 992,328 um2 in 1.1. The views of 1.2 are built by `make lp-handoff` from commit 36d3530 on, while its
layout stays that of commit 3b4b55f (DEF digest of run 24): at hand-off level 2 the reset
arcs take the real clock slew at the synchronizers and read back within 1 ps at all three
corners, and views of shift and capture come with their own tables; `make
handoff-digests` shows the views of 1.0 and 1.1 unchanged (run 26).

## Release 2.0

Release 2.0 is commit 7ab53c0, at which its release run (run 31, `signoff run
signoff/mre_l4.toml --release`) passed with nothing open on the layout of run 30. At four
lanes on the released RTL the workload's worst frame took 205,597 cycles. Its split (run 28)
put 89,653 of them in the waits at the camera boundaries, 87,941 at camera 0's, where the
search waits for triangulation: every reprojected view waited 14.1 cycles for the
calibration words that the view before still held. `l4/triangulation.patch` fetches them row
by row as they are freed, and triangulation's time a group falls from 820 to 667 cycles; the
frame takes 182,941 cycles, bit-exact, with the lane latency still 7 cycles. At four lanes
half of the lanes' cells filled channel A (run 29, as in run 2). An inclusive region of
475 x 650 um east of channel A's mouth, the lanes' area at the placement density, holds
them, and the macros keep their places, since the trial route found no overflow over the
bank column. The power goal of 51.0 mW, set from 1.2's split before the first layout of the
patched RTL, was missed by the first layout (51.817 mW): sign-off counts a macro's read
condition as the product of two equal duties, so the banks took 7.45 mW against an
estimated 4.82. `l4/power.patch` clocks the register unit's 261 configuration bits through
one RTL gate opened at the start of an APB access, and the layout then reads 50.223 mW.
The scan cuts of 2.0 are chosen all at once to keep the chains within two flops, a buffer
that placement puts alone on a port's net is held as its port buffer, and repair after
global routing keeps a 20% margin on slew (run 30). `make l4-handoff` writes and reads
back the views of all three modes; its pin and functional arc tables equal 1.1's. From an
empty `build/`, `make signoff` at commit 7ab53c0 rebuilt all four releases, with DEFs equal
to those of runs 13, 18, 24 and 31, and gave `SIGNOFF PASS` for 1.0, 1.1, 1.2 and 2.0 (run
33, 140 minutes).

## Release 2.1

Release 2.1 is commit 9e25d83, at which its release run (run 39, `signoff run
signoff/mre_lp4.toml --release`) passed with nothing open on the layout of run 38. Its
split started from 2.0 with every macro counted at its simulated rate (run 37): the reads of
the banks' port B took 10.58 mW of 56.613, and 75.3% of the bank reads on the workload were
of candidates already claimed, whose results the lookup throws away. The goal of 48.0 mW
was committed from that split before the first 2.1 layout. `lp4/claimed.patch` skips those
reads and their lanes' operands, and `lp4/gating.patch` clocks the twelve widest rarely
loaded groups (580 registers) through the clock gate wrapper; the gating patch is proved
equal to 2.0's copy register by register with the gates as enables (`make
lp4-gating-equiv`), and the other patches run beside 2.0's copy over every bench run with
the outputs compared at every clock edge (`make lp4-side-by-side`). The first layout's
sign-off failed on the mutation check's run without a mutant: from a random start the RTL
kept random configuration values, because a gated register with an asynchronous reset
sees neither a falling reset nor a clock edge where the core reset is low from the start.
2.0's copy fails 50 of 192 bench runs from random starts in the same way, and
`lp4/reset.patch` clocks such groups during reset, after which all 192 pass (`make
lp4-random-starts`). The derivative `lp4` of the flow then balances each port group's clock
arrivals, which brought the centroid inputs from 0.152 to 0.099 ns at the slow corner
(physical plan, section Release 2.1 power recovery of the four-lane part). The whole
sign-off passed (run 38, `SIGNOFF PASS mre-lp4`): 40.502 mW, 28% under 2.0's own count of
56.613 mW and 7.5 mW under the goal, setup +1.300 ns and hold +0.025 ns. `make lp4-handoff`
writes and reads back the views of all three modes, whose pin and functional arc tables
equal 1.1's. Run 40 adds the kit's deck at the macro edges and IR on all five chip grids
with the macro correction in. `make signoff` from an empty `build/` at commit 9e25d83
signed off 1.0, 1.1 and 1.2 again and then stopped at the release DEF check, which listed
2.0's DEF before 2.0 was built (run 41); commit 94abaa0 moves the check after 2.0's
sign-off. From an empty `build/`, `make signoff` at commit 70840d6 then rebuilt all five
releases and gave `SIGNOFF PASS` for 1.0, 1.1, 1.2, 2.0 and 2.1 in one run of 3 hours 35
minutes, with the DEFs of 1.0 to 2.0 equal to those of runs 13, 18, 24 and 31 and 2.1's
equal to run 39's (run 42). The commits after 9e25d83 change no input of a layout stage.

## Documents

- `doc/specification.rst`: function and bit-exact arithmetic
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/microarchitecture.rst`: modules, memory wrappers and internal signals
- `doc/physical.rst`: floorplan, power grid, clocks, scan, timing constraints and exceptions
- `doc/integration.rst`: what chip integration needs
- `doc/design_review.rst`: review cases and the tests that cover them
- `tests/README.rst`, `tests/cases/README.rst`: the testbench runs and the generated cases

- `runs/runs.rst`: every run that decided something, each with its record

## Open items

Every check of sign-off passes, so `signoff/pending` does not exist and nothing is waived.
What follows is what the checks do not cover, or a figure that misses an estimate:

- The cell count is 42,444 logic cells in release 1.0 (runs 10 and 12) and 42,695 in
  release 1.1 (run 17), about 37% above the specification's estimate of 31,000 at
  `LANES` = 2. The group builder's 1,792 claim and release bits (about 8,900 cells) and
  triangulation (about 13,000) are the largest parts (run 1). The specification's ceiling
  is 62,000 cells, twice the estimate, and both releases stay under it.
- The rtl check of sign-off proves 27,305 of 27,396 compare points; 91 in the triangulation
  multiplier rest on 20,000 random cycles (run 12). In release 1.1 it is 89 of 27,540 (run 17).
- The bench does not run test mode; the scan shift simulation (`make scan-sim`) shifts every
  chain of the final netlist instead, and the four-state reset check (`make xcheck`) covers
  the control outputs after reset.
- A stuck camera bit in the claim hazard check also adds a stall where none is needed
  (camera c + 4 right after camera c). The directed case catches the mutant by the duplicate
  group it forms, but no cycle count checks the false stall.
- The kit's macros are black boxes to sign-off's DRC and LVS, so sign-off does not cover
  the macro edges. The kit's own DRC deck on the merged GDS stands in for them (`make
  kit-drc`, windows 20 um around the macros): on the final GDS of run 12 it found no marker
  at a macro-to-macro or macro-to-logic edge or over a macro. It found 4,612 markers that the
  macros' own layouts carry, 129 density markers (the GDS has no fill), and 5,942 within
  3 um of the windows' cuts, which the windowed run leaves out. On the whole GDS (`make
  kit-drc-whole`) it found only the macros' own 4,612 and 108 density markers, and none
  elsewhere (record of run 12). Inside the macros, LVS and DRC rest on the kit's
  own layouts, and the block has no metal fill. On the GDS of releases 1.1 and 1.2 the deck,
  windowed and whole, found the same: the macros' own 4,612 markers, 129 and 108 of density,
  and none at a macro edge, over a macro or in the logic (run 27). On the GDS of 2.0 the
  windowed and the whole deck found the same, 4,720 markers on the whole GDS (run 32), and
  on the GDS of 2.1 too (run 40).
- The IR figure rests on a chip TopMetal2 grid. Five grids were analysed (integration notes,
  section Chip grid and IR drop); the coarsest, one strap pair along the south edge, gives
  0.44% in 1.0, 0.45% in 1.1 and 0.40% in 1.2 (run 27). A grid that leaves regular straps
  unfed was not analysed, and the drop is static. Release 2.0, at 50.22 mW, drops 0.50% on
  that grid and 0.119% on the 200 um one (runs 30 and 32), and 2.1, at 40.50 mW with its
  macro correction, 0.41% and 0.063% (runs 39 and 40).
- Sign-off's own notes say what its checks leave out (report of run 12). The crossing check
  did not search the shift mode, takes two sources as static by their listed reason
  (`u_apb.*` to `scan_out`, defined only in test mode, and `test_mode`, held by the tester),
  and checks structure only, leaving Gray coding, pulse widths and data stability to the
  bench. Equivalence is proved with `scan_en` low, without the scan outputs. The slow and
  fast parasitics scale the nominal extraction by 1.12 and 0.88. The routing check skips
  some enclosure rules of the LEF and holds the clock root nets that have a non-default
  rule to the LEF's spacing; the kit's DRC deck, which sign-off also runs, passed. Power
  leaves out glitches, and density was not checked, since the block has no fill. The release run (run
  13) left out the kit's extra DRC rules at this size; the whole sign-off of run 12 ran them.
- The block is one level, so its own timing is its flat timing; no separate flat run exists.
- Release 1.0 did not constrain or time the capture cycle of scan (`test_mode` high,
  `scan_en` low). Release 1.1 times it as a mode of its own; on the 1.0 layout no endpoint
  fails either (run 14), so release 1.0 needs no change for it.
- The timing views of `make handoff` and `make eco-handoff` cover the functional mode only,
  so shift and capture are timed flat at the chip for 1.0 and 1.1; 1.2 and 2.0 have views of
  both (run 26), whose read-back checks paths and arcs but compares no slack, since those
  modes have no latency-free bound. Their arcs of `rst_n`, `presetn` and `scan_in[5]` are edited for the block's
  exceptions, and the arcs of `scan_out[5]` stay pessimistic (integration notes, section
  Exceptions in the timing views).
- Hold at the fast corner keeps 56 ps after repair with a 0.1 ns margin (runs 10 and 12), on the
  point list's SRAM inputs. The flow adds macro clock lead only up to 0.7 ns at the slow
  corner, so the hold buffers rose from 1.11% to 1.63% between runs 7 and 9. Release 1.1
  keeps 101 ps (run 17): its repair after the ECO route added 79 buffers at ends that it
  judged too narrow, although none was below its 0.05 ns margin on the flow's parasitics.
- Release 1.1's setup slack is 0.613 ns against 1.036 ns in 1.0. The worst path is new, the
  carry of the 24-bit frame timer; the release's paths keep their slack.
- The ECO picks the new flops' clock leaves by arrival, from a timing session that reads no
  wire parasitics, so the arrivals only rank the leaves. The chosen leaves' arrivals lie
  within 0.031 ns of the frame control registers' there; sign-off's clock checks passed on
  the result (run 17).
- The floorplan and scan check of CI reads the release's own stages, so it was not run on
  the ECO layout; the scan shift simulation of the ECO netlist (`make eco-scan-sim`) and the
  frozen check cover the chains and the placement there.
- One mutant of the new logic, which moves the saturation value, shows only after 14.7
  million cycles and survives sign-off's bench runs. `make eco-saturation` catches it and
  runs among the ECO's own checks, not in sign-off.
- Release 1.2 gates only the 487 read-data bits that synthesis takes (87 gates). The power
  split of 1.1 lists wider groups that load in under 1% of cycles and keep their
  multiplexers: the frame controller's counts (95 bits), the group table's write address
  and data (65), the line unit's coefficients (59 and 48), the track unit's point (54), and
  others; synthesis counts 954 bits as having a late or untimed enable and does not report
  the rest as candidates. The configuration registers (about 375 bits) keep theirs because
  the crossing's maximum-delay exception ends at their data pins. No RTL patch was written
  for them, since the goal was met without one (runs 20 and 23).
- The views of 1.0 and 1.1 keep the ideal-clock model of their hand-off, whose arcs under
  a latency-free bound take the reset synchronizers' recovery time at zero clock slew. Their
  read-backs pass within 13 ps, and they are held unchanged by digest (`make
  handoff-digests`); the views of 1.2 and 2.0 take the real clock slew and read back within
  1 ps (run 26). The ideal model of a bound takes the slew of its worst register for every
  register under that bound.
- Power recovery by sizing, which the plan names, was tried and taken out: after the tree it
  removed 1,317 buffers and resized 3,249 cells, and hold repair then added 3,305 buffers
  (run 21). The saving of 1.2 comes from the gates, the leaf buffers and the tree.
- Release 1.2's capture hold at the fast corner is 0.065 ns, below 1.1's 0.101 ns, at the
  point list's SRAM write data, where the functional hold sits too.
- Release 1.2 has 2,731 tie cells (1.1: 1,144), since each load first gets its own and
  repair then merges neighbours; they take 2.0% of the cell area and no switching power.
- The scan chains of 1.2 are new but for chain 5's ends; no test patterns come with the block.
- `make signoff` checks the DEFs of 1.0, 1.1 and 1.2 by digest; their GDS files differ
  between builds only in their time stamps.
- Sign-off's power check counts a macro's power conditions with the product of its pins'
  duties, which undercounts every macro whose enables move together: 5.7 to 6.4 mW (12.7 to
  14.1%) in releases 1.0 to 2.0 (run 35). The figures on both counts are in section Power on
  two counts; the goals stay judged on sign-off's figure, and releases 1.0 to 2.0 keep their
  configurations, so their sign-off figures still carry the under-count. It is a fault of
  the check, not of the design; no check of any release fails on it, so no pending row names
  it.
- Release 2.0's core tree reaches its centroid input registers over 0.251 ns at the slow
  corner (1.2: 0.051 ns), and its port budgets count from the mean arrival as before
  (integration notes, section Release 2.0).
- One mutant of 2.0's draw survived sign-off's bench runs: `u_group.member[59]` held at 1
  where the register keeps its value, which is bit 3 of camera 0's member word. Camera 0 is
  never a line camera, so that word is always 0 in the design; the table byte that it
  feeds is overwritten for source camera 0, and for the others triangulation neither
  fetches nor releases camera 0 through it. A side-by-side simulation of the RTL and a copy
  with the mutation made by hand, over all 12 bench runs, found the outputs equal cycle for
  cycle while the mutation reached the group table 737 times. Sign-off's proof of
  equivalence reached no verdict in its time limit. A proof by k-induction at depth 2
  (`tests/proof/run.sh`, run 34) shows the mutant's outputs equal to the design's at the
  outputs of a core of the group builder, group table, triangulation, view fetch and the four
  banks, with two guarantees of the line unit and triangulation proved apart and a mutant
  that changes outputs failing the same proof. It does not reach the pins of `mre`, joins its
  three proofs by hand, and takes the macros' read data as equal in both copies, so the
  mutant still counts as caught by no test.
- The triangulation patch of 2.0 was not applied to 1.2, which keeps its 291,699-cycle frame;
  at two lanes the workload alone gave 268,085 cycles with it (run 28).
- The trial layouts that chose the lane region (run 29) were made on the release RTL before
  the power goal was set, and no power was read from them.
- The scan chains of 2.0 are new but for chain 5's ends; no test patterns come with it.
  Those of 2.1 are new again, with the same ends and lengths, and no patterns either.
- Release 2.0's RTL, simulated from a random start whose core reset is low from the first
  instant, keeps random values in its gated configuration registers and claimed words, and
  50 of 192 bench runs from random starts fail on its copy (run 38). Silicon is not affected,
  since the reset acts at its level, and the gate-level simulations of sign-off passed, but
  a chip's own RTL simulation of 2.0 can start that way. 2.0 stays as released; 2.1 carries
  the fix.
- The reset patch of 2.1 is not covered by the equivalence proof of its gating patch, since
  the checker compares next states without the asynchronous reset's precedence (1,813
  points differ only while the reset holds the registers). It rests on the side-by-side
  compare with 2.0's copy over every bench run and on the random starts.
- The port groups of 2.1 are balanced on the flow's parasitics and measured by `make
  lp4-clock-insertion`, not by sign-off; the centroid inputs keep 1 ps of margin to the
  0.10 ns bound (0.099 ns). The balancing adds seven delay buffers and resizes leaves, all
  held by `dont_touch`.
- Release 2.1 keeps +0.025 ns of hold at the fast corner, at the point list's SRAM write
  data, below 2.0's +0.058 ns (run 38).

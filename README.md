# mre: marker reconstruction engine

`mre` is the optical marker reconstruction engine of a motion-capture camera hub. It takes the
2-D centroids of up to eight cameras (128 a frame each), matches the centroids that image the
same marker along epipolar lines, triangulates each match in 3-D by least squares, and tracks
every marker from frame to frame, at 360 frames/s. It is one flat block on IHP SG13G2 with a
reduced cell list, clocked at 118 MHz (APB at 50 MHz), with nine SRAM macros and two lanes
(`LANES` = 2).

![placed layout, run 3](runs/r03_place.png)

The block is **not signed off**. The design has been taken through global placement and
legalization in every landing; the clock tree, routing, GDS and the full sign-off run are the
open work.

## Targets

Figures name the run (see `runs/`) and the commit that gave them.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, placed | 118 MHz (8.474 ns), WNS within 5% (-0.42 ns) | WNS -0.117 ns legalized, -0.421 ns at global placement | run 3, e94ac24 |
| APB clock | 50 MHz | met at placement | run 3, e94ac24 |
| banned cells in every netlist | 0 | 0 (synthesis and placed netlists) | CI, e94ac24 |
| frame time, eight cameras at 128 centroids | 327,777 cycles | 291,699 | bench workload, e94ac24 |
| candidate bank read to match flag | 7 cycles | 7 | latency bench, 46755da |
| utilization at the floorplan | 52% | 52.02% | run 3, e94ac24 |
| outline | 1.5 : 1 | 2415.84 x 1610.28 um | run 3, e94ac24 |
| standard cells | about 31,000 (estimate) | 42,494 logic cells | run 3, e94ac24 |
| hold buffers | under 8% of cell area | not measured yet | open |
| static IR drop | under 3% a rail | not measured yet | open |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.9% branches | CI, e94ac24 |
| mutants caught | 85% of all, 70% of control | 96.7%, 95% | CI, e94ac24 |

## Building and testing

The test command is `make ci`. It runs the RTL checks of sign-off (lock, design, bench,
coverage, mutants), synthesis, the layout flow through global placement, the banned-cell
report, equivalence of the placed netlist with the RTL, the early sign-off of the placed
design, and the floorplan check. `.ci/run` installs what a fresh machine lacks and calls it.

Other targets: `make synth`, `make place`, `make sim-bench` (every bench run in both
simulators), `make sim-latency`, `make signoff` (every stage to GDS, then the whole sign-off).
Build output goes to `build/`, which a developer links to a cache folder.

Required tools: the `signoff` command (the project's sign-off), the four tools named in
`tools/README.rst` (synthesis, the router, the simulator and the equivalence checker), Verilator,
OpenROAD, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. Everything that names the
four tools is in `tools/`.

## Documents

- `doc/specification.rst`: function and bit-exact arithmetic
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/microarchitecture.rst`: modules, memory wrappers and internal signals
- `doc/physical.rst`: floorplan, power grid, clocks and scan
- `doc/integration.rst`: what chip integration needs
- `doc/design_review.rst`: review cases and the tests that cover them
- `tests/README.rst`, `tests/cases/README.rst`: the testbench runs and the generated cases

## Open items

- Clock tree, hold repair at both corners, routing, GDS and the full sign-off run.
- Hold buffer share and static IR drop are not measured yet.
- The cell count is about 37% above the requirements' estimate of 31,000 at `LANES` = 2; the
  group builder's 1,792 claim and release bits and triangulation are the largest parts
  (run 1).
- Two mutants survive: a stuck camera bit in the line unit's claim hazard check, which only
  adds stall cycles, and an inverted compare in the triangulation divider; neither is caught
  by a bench run.
- The bench does not cover test mode or scan shift; the scan shift simulation runs after
  stitching, with the routed netlist.

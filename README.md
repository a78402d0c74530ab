# mre: marker reconstruction engine

`mre` is the optical marker reconstruction engine of a motion-capture camera hub. It takes the
2-D centroids of up to eight cameras (128 a frame each), matches the centroids that image the
same marker along epipolar lines, triangulates each match in 3-D by least squares, and tracks
every marker from frame to frame, at 360 frames/s. It is one flat block on IHP SG13G2 with a
reduced cell list, clocked at 118 MHz (APB at 50 MHz), with nine SRAM macros and two lanes
(`LANES` = 2).

![routed layout, runs 5 and 6](runs/r05_final.png)

The block is **signed off**: the whole run of the `signoff` command on this layout ended
`SIGNOFF PASS` (run 6, commit cab40d2), and the project's own checks (`make signoff-own`)
passed on it.

The RTL is frozen at commit e94ac24 (`LANES` = 2, 42,494 logic cells) and the outline at
2415.84 x 1610.28 um (3.890 mm2), with the PLL keep-out in the northeast corner.

## Targets

Figures name the run (see `runs/`) and the commit that gave them. Sign-off figures are from
the whole run of run 5 at the slow (1.08 V, 125 C), typical and fast corners with extracted
parasitics and 5% derates.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, all modes and corners | 118 MHz (8.474 ns) | setup slack +0.951 ns | run 5, d5228ea |
| APB and test clocks | 50 MHz, 25 MHz | met (within the same slack figures) | run 5, d5228ea |
| hold, all modes and corners | 0 ns | +0.072 ns | run 5, d5228ea |
| banned cells in every netlist | 0 | 0 (synthesis, placed and final netlists) | run 5, d5228ea |
| hold buffers | under 8% of cell area | 1.07% (1,372 buffers) | run 5, d5228ea |
| static IR drop | under 3% a rail | 0.06% VDD, 0.04% VSS | run 5, d5228ea |
| frame time, eight cameras at 128 centroids | 327,777 cycles | 291,699 | run 5, d5228ea |
| candidate bank read to match flag | 7 cycles | 7 | latency bench, 46755da |
| utilization at the floorplan | 52% | 52.02% (57.9% routed) | runs 3 and 5 |
| outline | 1.5 : 1 | 2415.84 x 1610.28 um | run 3, frozen at 54aa1e0 |
| standard cells | about 31,000 (estimate) | 42,494 logic cells | run 3, e94ac24 |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.9% branches | run 5, d5228ea |
| mutants caught | 85% of all, 70% of control | 96.7%, 95% | run 5, d5228ea |
| DRC, LVS, antenna, routing | no marker | none | run 5, d5228ea |

## Building and testing

The test command is `make ci`. It runs the RTL checks of sign-off (lock, design, bench,
coverage, mutants), the four-state reset check, synthesis, the layout flow through global
placement, the banned-cell report, equivalence of the placed netlist with the RTL, the scan
shift simulation of the placed netlist, the early sign-off of the placed design, and the
floorplan check. `.ci/run` installs what a fresh machine lacks and calls it.

Other targets: `make synth`, `make place`, `make sim-bench` (every bench run in both
simulators), `make sim-latency`, `make signoff` (every stage to GDS, the project's own checks, then the
whole sign-off) and `make handoff` (GDS, final netlist and DEF, SPEF and Liberty views at the
slow, typical and fast corners, LEF abstract, the constraints of both modes and the cell
report, in `build/handoff/`, each read back as the integration notes describe).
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

- The cell count is about 37% above the requirements' estimate of 31,000 at `LANES` = 2. The
  group builder's 1,792 claim and release bits (about 8,900 cells) and triangulation (about
  13,000) are the largest parts (run 1). The locked size limit is 62,000 cells, so the size
  check passes.
- Two mutants survive: a stuck camera bit in the line unit's claim hazard check, which only
  adds stall cycles, and an inverted compare in the triangulation divider that picks the
  smaller of the two row errors; no bench run catches the second.
- The bench does not run test mode; the scan shift simulation (`make scan-sim`) shifts every
  chain of the final netlist instead, and the four-state reset check (`make xcheck`) covers
  the outputs after reset.
- The rtl check proves 27,307 of 27,396 compare points; 89 in the triangulation multiplier
  rest on 20,000 random cycles.
- The IR drop assumes the chip's TopMetal2 grid of the integration notes; another chip grid
  must be checked again.
- The kit's macros are black boxes to DRC and LVS.
- The block is one level, so its own timing is its flat timing; no separate flat run exists.
- The timing views of `make handoff` cover the functional mode only, so shift is timed flat
  at the chip. Their arcs of `rst_n`, `presetn` and `scan_in[5]` are edited for the block's
  exceptions, and the arcs of `scan_out[5]` stay pessimistic (integration notes, section
  Exceptions in the timing views).
- The cell report of run 7 counts 1,426 hold buffers (1.11%) in the final netlist, where
  run 5 recorded 1,372 (1.07%) at the same cell area. The difference was not traced.

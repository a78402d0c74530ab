# mre: marker reconstruction engine

`mre` is the optical marker reconstruction engine of a motion-capture camera hub. It takes the
2-D centroids of up to eight cameras (128 a frame each), matches the centroids that image the
same marker along epipolar lines, triangulates each match in 3-D by least squares, and tracks
every marker from frame to frame, at 360 frames/s. It is one flat block on IHP SG13G2 with a
reduced cell list, clocked at 118 MHz (APB at 50 MHz), with nine SRAM macros and two lanes
(`LANES` = 2).

![routed layout, run 12](runs/r12_final.png)

The block is **signed off**: `make signoff` from an empty `build/` at commit c774e43 rebuilt
every stage, passed the project's own checks and ended `SIGNOFF PASS` (run 10). On a
replaced machine, the same from an empty `build/` at commit 8958cb6 gave every figure of
run 10 again (run 12), and the release run of the sign-off command passed on that layout
with nothing open (run 13, release 1.0 below).

The RTL is frozen at commit e94ac24 (`LANES` = 2) and the outline at 2415.84 x 1610.28 um
(3.890 mm2), with the PLL keep-out in the northeast corner.

## Targets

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

## Building and testing

The test command is `make ci`. It runs the RTL checks of sign-off (lock, design, bench,
coverage, mutants), the four-state reset check, synthesis, the layout flow through global
placement, the banned-cell report, equivalence of the placed netlist with the RTL, the scan
shift simulation of the placed netlist, the early sign-off of the placed design, and the
floorplan check. `.ci/run` installs what a fresh machine lacks and calls it.

Other targets: `make synth`, `make place`, `make sim-bench` (every bench run in both
simulators), `make sim-latency`, `make signoff` (every stage to GDS, the project's own checks,
then the whole sign-off), `make clock-insertion` (insertion delay and skew at the port
registers), `make kit-drc` (the kit's own deck around the macros; `make kit-drc-whole` on the whole GDS), `make hold-paths`,
`make route-density` and `make handoff` (GDS, final netlist and DEF, SPEF and Liberty views at the
slow, typical and fast corners, LEF abstract, the constraints of both modes and the cell
report, in `build/handoff/`, each read back as the integration notes describe).
Build output goes to `build/`, which may be a link to a cache folder.

Required tools: the `signoff` command (the project's sign-off), the four tools named in
`tools/README.rst` (synthesis, the router, the simulator and the equivalence checker), Verilator,
OpenROAD, KLayout, Python 3 and the IHP SG13G2 kit under `$PDK_ROOT`. Everything that names the
four tools is in `tools/`.

## Release 1.0

Release 1.0 is tagged `v1.0`. Its release run (run 13, `signoff run signoff/mre.toml
--release`) passed with nothing open on commit b844778, on the layout that `make signoff`
built from an empty `build/` at commit 8958cb6 and signed off in run 12. The two commits hold
the same RTL, constraints, flow and bench, and the tagged commit adds only documents and run
records to b844778. The release's GDS has the SHA-256 digest `75346831ada9...e1e90bd`
(the record of run 13 gives it in full, with the DEF's and the final netlist's). An earlier
release run on the run 10 layout passed too (run 11). `make handoff` builds the views that
chip integration takes (GDS, final netlist, SPEF at three corners, SDC of both modes, LEF,
Liberty at slow, typical and fast, and the cell report) from that layout and reads each one
back (run 12); the integration notes describe them.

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

- The cell count is about 37% above the requirements' estimate of 31,000 at `LANES` = 2
  (42,444 logic cells in runs 10 and 12). The group builder's 1,792 claim and release bits (about
  8,900 cells) and triangulation (about 13,000) are the largest parts (run 1). The locked
  size limit is 62,000 cells, twice the requirements' estimate, so the size check passes; the
  limit may misstate the requirements, and it cannot be changed here.
- The rtl check of sign-off proves 27,305 of 27,396 compare points; 91 in the triangulation
  multiplier rest on 20,000 random cycles (run 12).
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
  own layouts, and the block has no metal fill.
- The IR figure rests on a chip TopMetal2 grid. Five grids were analysed (integration notes,
  section Chip grid and IR drop); the coarsest, one strap pair along the south edge, gives
  0.44%. A grid that leaves regular straps unfed was not analysed, and the drop is static.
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
- A capture cycle of scan (`test_mode` high, `scan_en` low) is not a mode of the constraints
  and was not timed; functional and shift modes were (integration notes, section Scan).
- The timing views of `make handoff` cover the functional mode only, so shift is timed flat
  at the chip. Their arcs of `rst_n`, `presetn` and `scan_in[5]` are edited for the block's
  exceptions, and the arcs of `scan_out[5]` stay pessimistic (integration notes, section
  Exceptions in the timing views).
- Hold at the fast corner keeps 56 ps after repair with a 0.1 ns margin (runs 10 and 12), on the
  point list's SRAM inputs. The flow adds macro clock lead only up to 0.7 ns at the slow
  corner, so the hold buffers rose from 1.11% to 1.63% between runs 7 and 9.

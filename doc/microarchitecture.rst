Microarchitecture
=================

The RTL is one module a file under ``rtl/``. Every unit runs on the core clock and the
synchronized core reset, except the APB side of ``mre_apb``. Registers with a reset are
reset asynchronously to 0 (no register resets to 1, since flip-flops with an asynchronous
set are not in the cell list). Datapath registers have no reset.

Modules
-------

================================  ==========================================================
module                            contents
================================  ==========================================================
``mre``                           top: port registers, units, macros, clock muxes and resets
``mre_ctrl``                      frame control, sync events, half select, frame counts
``mre_ingest``                    centroid input, skid buffer, per-camera write counts
``mre_fetch``                     bank port A arbiter: line unit, triangulation, ingest
``mre_bank``                      wrapper of one 2P 512x32 centroid bank
``mre_line``                      search sequencer and line unit
``mre_lane``                      one candidate lane (``LANES`` copies)
``mre_group``                     group builder, claimed and release bits (a clock gate a
                                  32-bit word)
``mre_tri``                       triangulation
``mre_track``                     track unit with its two tables
``mre_out``                       marker output register stage
``mre_cal``                       calibration store and its arbiter
``mre_table``                     1P 256x64 table with a writer and a reader (group table,
                                  point list)
``mre_sram_1p256x64``             wrapper of RM_IHPSG13_1P_256x64_c2_bm_bist
``mre_sram_1p512x32``             wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist
``mre_apb``                       APB slave, clock crossing and register file
``mre_sync``                      two-flop synchronizer
``mre_reset_sync``                reset synchronizer with the test-mode bypass
``mre_clock_mux``                 clock select for test mode (kit cell)
``mre_clock_gate``                integrated clock gate (sg13g2_slgcp_1)
================================  ==========================================================

SRAM wrappers
-------------

Every wrapper registers the macro's inputs and outputs next to the macro. A request in cycle
``n`` is captured by the input register at the end of cycle ``n``, the macro reads at the
end of cycle ``n + 1``, the output register captures at the end of cycle ``n + 2``, and the
read data is valid in cycle ``n + 3``. The output register loads only on a read, so the data
holds until the next read. Bit masks are tied to ones except in the calibration RAM, BIST
inputs are tied off, and ``A_DLY``/``B_DLY`` are tied to 1.

Bank port B has no request of its own: the lane address register of the search is the
wrapper's input register.

Request interfaces
------------------

The fetch port, the calibration store and the table reader use one protocol. A client holds
``req`` with its address until ``ack`` is high in the same cycle. The data returns with a
one-cycle ``valid`` pulse exactly three cycles after the ``ack`` cycle, in request order.

Internal signals
----------------

=======================================  ===============  =============================================
signal                                   from -> to       meaning
=======================================  ===============  =============================================
``frame_start``                          ctrl -> all      one-cycle pulse at the start of a frame
``rd_half``, ``wr_half``                 ctrl             bank halves of the frame and of ingest
``frame_counts[63:0]``                   ctrl -> line     ``n[c]`` at bits ``8c+7..8c`` (0 to 128)
``frame_number[31:0]``                   ctrl -> track    number of the running frame
``busy``                                 ctrl             a frame is running
``line_fetch_*``, ``tri_fetch_*``        -> fetch         source and member reads of the read half
``fetch_data[31:0]``                     fetch            ``{y, x}``
``line_cal_*``, ``tri_cal_*``,           -> cal           calibration reads (APB also writes)
``apb_cal_*``
``bank_b_addr[35:0]``, ``bank_b_ren``    line -> banks    port B address register of each bank
``bank_b_data[127:0]``                   banks -> lanes   registered port B read data
``gtab_wr_*``                            group -> table   group entries, written in order
``group_count[8:0]``                     group -> tri     groups written in this frame
``search_done``                          group -> tri     every source done and every group written
``release_valid``, ``release_camera``,   tri -> group     one release bit a cycle
``release_index``
``tri_done_count[8:0]``                  tri -> group     groups finished, releases issued
``plist_wr_*``                           tri -> table     points, written in order
``point_count[8:0]``                     tri -> track     points written in this frame
``tri_done``                             tri -> track     search done and every group finished
``mout_*``                               track -> out     beats to the output register
``frame_done``                           out -> ctrl      trailer beat transferred
``cfg_*``                                apb -> units     configuration registers
``evt_*``                                units -> apb     counter and status events
=======================================  ===============  =============================================

Unit notes
----------

The track unit keeps the valid bits in flip-flops and stores each track's taken bit and miss
count in its position word (bits 58 and 57..54), so a point's scan reads every valid slot
and drops taken ones as their words return. A point takes 274 cycles whatever the number of
tracks, and the end of a frame about 518 more.

Triangulation issues no releases for camera 0, which has no release bits. A dropped group
releases its members still active, in ascending camera order; a removed view is released
once, when it is removed. ``frame_start`` comes only while every unit is idle.

The group builder applies the release bits one cycle after the boundary condition holds.
No claim or release arrives in that cycle or in the cycle of a frame start, since both
clears happen only after every group has been triangulated.

A sync event reaches frame control one cycle after the pin, and ``frame_done`` follows the
trailer's transfer by one cycle, so BUSY falls one cycle after the trailer.


Release 2.0 builds the same modules at four lanes with two changes of its own. Triangulation
requests the calibration rows of the next view as the current view frees them, so it holds a
taken and a full bit for each of the three rows of P. The register unit clocks its
configuration and interrupt-enable registers through an ``mre_clock_gate`` opened by
``start``, the first cycle of an APB access in the core domain.

Release 2.1 keeps 2.0's function and cycle timing and changes how often the banks are read.
The group builder gives the line unit the claimed bits of the camera whose reads issue
(``issue_row``, a seven-to-one select of the 128-bit rows), and the line unit raises a bank's
read enable, and its lane's operand valid, only for a candidate that is not yet claimed. A
claimed candidate's result is thrown away by the lookup at the end of the search pipeline in
any case, and a claim is cleared only at a frame's start or in the boundary's apply state,
after the camera's last result has left the pipeline, so no result that the lookup keeps
changes. On the workload 75% of the bank reads were of claimed candidates (run 37). A lane
whose read is skipped sees the bank's last read data with its operand valid low, so it never
matches. The widest rarely loaded register groups on free clock leaves are clocked through
``mre_clock_gate`` with their load condition as the enable. The two skid-buffer entries of
the ingest unit are packed vectors, since each entry now loads on a clock of its own.

Every gated group with an asynchronous reset (the configuration registers, the frame cycle
count and the claimed and released words of the group builder) also has its clock enabled
while the core reset is asserted. In silicon the reset clears these registers at any level,
but a simulation whose core reset is low from its first instant has no falling edge to act
on, and then only a clock edge applies it. Release 2.0 left ENABLE at a random start value
in such a simulation and refused every calibration access.

Releases 1.3 and 2.2 replace the triangulation unit and the APB domain's copy of the core
reset, with the same module ports. The unit has three lanes, each a 24 x 24 multiplier of one
stage with a registered add stage behind it. An operation issues on all three lanes in one
cycle, either as three independent multiply-adds into their own accumulators or as one
three-term dot product, and its result can be used by an operation issued three cycles later.
Three dividers give two quotient bits a cycle and divide the three coordinates together, or
the view errors in turn, one divider for each view.

The 96 words of P0 to P7 are read once a frame, after ``frame_start``, into a cache of
registers that shifts only when a word arrives, and no group starts before it is full. The
calibration RAM cannot change while the engine runs, because APB reaches it only while
CAL_OPEN is set. The lanes read the words of the view in hand straight from the cache by a
registered camera number. The shifted rows ``B`` of every view of the group are kept, so that
a removal subtracts the products of the removed view from the sums without forming them again.
A front end reads the next group's table entry, fetches its positions and forms its sums while
the last solve of the group in hand waits for its errors, and the sequencer then takes that
group. Groups still finish, write their points and issue their releases in table order.
Registers that load only in some cycles sit behind clock gates of their own
(``mre_tri_hold``).

==========================================  ==========================================
step                                        cycles
==========================================  ==========================================
solve of n active views, first cofactor     35 + 5n
to decision
removal, decision to the next cofactor      9
front end of a group of V views, table      9V + 12
request to its first cofactor
==========================================  ==========================================

A solve takes 4 cycles for the six cofactors, 3 for the last cofactor and its shift, 4 for D and
Q as dot products, 2 for D to reach the dividers, 10 for the 18 coordinate bits, 5 a view for
the reprojection and 12 from the last view's products to the decision, which its error
division and the comparison take. The front end of the next group
starts 35 cycles after the first cofactor of the last solve. The counts hold when no port makes
the unit wait. The group table and the fetch port cost at most one cycle for each entry or
source fetch that the group builder or the line unit makes in the same cycle, and only a
group's first position is on its critical path. The specification derives the worst frame from
these counts (section Throughput).

The APB domain's copy of the core reset is the inverted ``rst_n`` passed through an
``mre_sync`` on ``pclk``, whose flops the APB reset clears to a running core, so the request
and the refusal of ``mre_apb`` see the core reset's assertion only through two ``pclk`` flops.
The request also waits until the acknowledge synchronizer has sampled twice after an APB
reset, by which time the copy holds ``rst_n``. In test mode the copy is the pin, as in the
reset synchronizers.

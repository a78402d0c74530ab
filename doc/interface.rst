Interface specification
=======================

This document gives what is seen at the ports and registers of ``mre``, fully enough to
verify from. The function behind it is in the specification.

Ports
-----

Every input is captured in a register next to its pin, and every output is driven by a
register next to its pin.

=================  =====  ========  =======  ==================================================
port               dir    width     clock    function
=================  =====  ========  =======  ==================================================
``clk``            in     1         -        core clock, 118 MHz
``rst_n``          in     1         -        core reset, active low, asynchronous assertion
``pclk``           in     1         -        APB clock, 50 MHz, asynchronous to ``clk``
``presetn``        in     1         -        APB reset, active low, asynchronous assertion
``cin_valid``      in     1         clk      centroid beat valid
``cin_ready``      out    1         clk      centroid beat ready
``cin_data``       in     64        clk      bits 15..0 x, 31..16 y (1/16 pixel); 63..32 unused
``cin_camera``     in     3         clk      camera number of the beat
``mout_valid``     out    1         clk      marker beat valid
``mout_ready``     in     1         clk      marker beat ready
``mout_data``      out    64        clk      point or trailer beat (specification, marker output)
``mout_last``      out    1         clk      high on the trailer beat of a frame
``frame_sync``     in     1         clk      frame sync; a rising edge is a sync event
``irq``            out    1         clk      interrupt, active high, level
``apb_addr``       in     12        pclk     byte address
``apb_sel``        in     1         pclk     APB4 PSEL
``apb_enable``     in     1         pclk     APB4 PENABLE
``apb_write``      in     1         pclk     APB4 PWRITE
``apb_wdata``      in     32        pclk     APB4 PWDATA
``apb_strb``       in     4         pclk     APB4 PSTRB, honoured by registers and calibration
``apb_prot``       in     3         pclk     APB4 PPROT, ignored
``apb_rdata``      out    32        pclk     APB4 PRDATA
``apb_ready``      out    1         pclk     APB4 PREADY
``apb_slverr``     out    1         pclk     APB4 PSLVERR
``test_clk``       in     1         -        scan shift clock, 25 MHz
``test_mode``      in     1         -        selects ``test_clk`` and the reset bypass
``scan_en``        in     1         test     shift enable
``scan_in``        in     8         test     chain inputs
``scan_out``       out    8         test     chain outputs; defined only in test mode
=================  =====  ========  =======  ==================================================

Either clock may run below its rated frequency as long as ``clk`` runs faster than twice
``pclk``.

Centroid input
--------------

A beat is transferred at a rising edge of ``clk`` where ``cin_valid`` and ``cin_ready`` are
both high. Its index is its arrival order within its camera's frame, from 0. Beats past 128
in one camera's frame are accepted and dropped, and ``BEAT_DROPS`` counts them.
``cin_ready`` is a register output. It falls only while the bank write port is taken by
fetches and the two-entry buffer behind it is full, and while the core is in reset.

A sync event is a rising edge of ``clk`` at which ``frame_sync`` is high, where it was low
at the previous edge. A beat transferred at the same edge as a sync event belongs to the
frame after the sync. Every sync event clears the write counts, so that beat is beat 0 of
its camera. Beats at earlier edges belong to the frame before it. A sync event at the same
edge as the transfer of a frame's trailer beat finds the engine idle and starts the next
frame; one at an earlier edge is an overrun.

Marker output
-------------

A beat is transferred at a rising edge where ``mout_valid`` and ``mout_ready`` are both
high. ``mout_valid``, ``mout_data`` and ``mout_last`` are register outputs and hold while
``mout_valid`` is high and ``mout_ready`` is low. The marker output may be held off for any
time: the engine stays busy and stalls behind it, and sync events meanwhile are overruns.

Registers
---------

Registers are 32 bits wide at word addresses, and address bits 1..0 are ignored. Bits not
listed read as 0 and ignore writes.
Writes honour ``apb_strb``. A read or write of an unmapped address completes with OKAY,
reads 0 and has no effect. A write to a read-only register has no effect.

=========  ================  ======  =========  =========================================
address    name              access  reset      bits
=========  ================  ======  =========  =========================================
0x000      CTRL              RW      0          0 ENABLE
0x004      STATUS            RO      0x2        0 BUSY, 1 CAL_OPEN (ENABLE and BUSY clear),
                                                2 WRITE_HALF
0x008      IRQ_STATUS        W1C     0          0 FRAME_DONE, 1 OVERRUN, 2 BEAT_DROP,
                                                3 GROUP_DROP, 4 UNTRACKED
0x00C      IRQ_ENABLE        RW      0          4..0, one for each IRQ_STATUS bit
0x010      DIST_THRESHOLD    RW      0          15..0, 1/16 pixel
0x014      LINE_FLOOR        RW      0          29..0
0x018      ERROR_LIMIT       RW      0          11..0, 1/16 pixel
0x01C      W_FLOOR           RW      0          31..0, unsigned
0x020      DET_FLOOR         RW      0          31..0, unsigned
0x024      XMIN              RW      0          17..0, signed, 1/4 mm
0x028      XMAX              RW      0          17..0
0x02C      YMIN              RW      0          17..0
0x030      YMAX              RW      0          17..0
0x034      ZMIN              RW      0          17..0
0x038      ZMAX              RW      0          17..0
0x03C      TRACK_GATE        RW      0          20..0, 1/4 mm (sum of three axes)
0x040      MISS_LIMIT        RW      0          3..0, frames
0x044      FRAME_COUNT       RO      0          31..0, frames started
0x048      BEAT_DROPS        RO      0          15..0, saturating
0x04C      GROUP_DROPS       RO      0          15..0, saturating
0x050      TRI_DROPS         RO      0          15..0, saturating
0x054      OVERRUNS          RO      0          15..0, saturating
0x058      UNTRACKED         RO      0          15..0, saturating
0x05C      ID                RO      see bits   31..16 0x4D52, 15..8 revision 0x02,
                                                7..0 LANES
0x060      FRAME_CYCLES      RO      0          23..0, core cycles of the last completed
                                                frame, saturating
0x800      CAL[0..511]       RW      undefined  word ``(address - 0x800) / 4`` of the
 .. 0xFFC                                       calibration RAM, 31..0
=========  ================  ======  =========  =========================================

``irq`` is high while any IRQ_STATUS bit is set whose IRQ_ENABLE bit is set. FRAME_DONE is
set when a trailer beat is transferred, OVERRUN on an overrun, BEAT_DROP, GROUP_DROP and
UNTRACKED on each event that the matching counter counts, also once the counter has
saturated. A write of 1 clears a status bit; an
event in the same cycle sets it again.

FRAME_CYCLES gives the length of the last completed frame as T - S, where S counts the
rising ``clk`` edge of the sync event that started the frame and T the edge at which its
trailer beat was transferred. This is the figure that the testbench reports as
``frame_cycles``. The value is written one edge after T, at the same edge that sets
FRAME_DONE, so software that takes the interrupt reads the new value. A read that the core
takes at that edge returns the previous frame's value. From 2^24 - 1 cycles on, the
register reads 0xFFFFFF. An overrun does not restart the count, and a sync event at edge T
starts the next frame's count while the last one is written. A core reset clears the count
and the value, and loses the frame in progress, so FRAME_CYCLES reads 0 until a frame
completes. An APB reset alone changes neither. Revision 0x01 of the ID register had no
FRAME_CYCLES, and 0x060 read 0 there as an unmapped address.

Calibration access
~~~~~~~~~~~~~~~~~~

The calibration words can be read and written only while CAL_OPEN is set. Any other
calibration access completes with PSLVERR, reads 0 and has no effect. Clearing ENABLE while a
frame is running leaves CAL_OPEN clear until the frame's trailer beat has been transferred.

Configuration registers (DIST_THRESHOLD to MISS_LIMIT) should be written while the engine is
idle. A write while a frame runs takes effect at an unspecified point of that frame.

APB transfers
-------------

Every transfer takes at least two ``pclk`` cycles in the access phase, since it crosses into
the core domain: the request and the returned data pass through two-flop synchronizers.
The request data held for the core and the read data returned from it are registers without
reset, so a reset on the other side never changes data in flight.

Resets and transfers
~~~~~~~~~~~~~~~~~~~~

==========================================  =================================================
case                                        outcome
==========================================  =================================================
``presetn`` low                             ``apb_ready`` low; no transfer completes
access while the core is in reset           PSLVERR, read data 0, no effect
``rst_n`` falls during an access            OKAY with the true read data if the core's
                                            acknowledge had reached the APB domain, else
                                            PSLVERR; a write's effect is lost in either
                                            case, since the core reset clears the
                                            registers and leaves the calibration undefined.
                                            In 1.3 and 2.2 the APB domain sees the reset at
                                            the second rising ``pclk`` edge after ``rst_n``
                                            falls (the third if the first sample is
                                            metastable), and a refused access ends at the
                                            next edge. A request raised before then is
                                            refused with it
``presetn`` falls during an access          the access is abandoned with no response; a
                                            write takes effect if its request had reached the
                                            core's synchronizer output, and otherwise not
first access after ``presetn`` rises        completes normally, after any abandoned request
                                            has been acknowledged and released
access after ``rst_n`` rises                the APB domain sees the core reset end at the
                                            second rising ``pclk`` edge after ``rst_n`` rises
                                            (the third if the first sample is metastable).
                                            An access whose ``apb_ready`` rises at or before
                                            that edge gets PSLVERR; every later one completes
                                            normally
==========================================  =================================================

Requests that meet on one resource
----------------------------------

========================================  =========================================================
requests                                  outcome
========================================  =========================================================
bank port A: fetches against an ingest    fetches go first, line unit before triangulation. The
write                                     ingest write waits in a two-entry buffer; no beat is
                                          lost and beat order is kept
bank port B                               lanes only; no contention
calibration RAM: line unit,               line unit first, then triangulation, then APB. APB
triangulation and APB                     reaches the RAM only while CAL_OPEN is set, when the
                                          engine does not read it
group table, point list                   the writer goes first and the reader waits a cycle
APB register write against the running    the order is free: the frame uses the old or the new
engine                                    value from an unspecified point (write while idle)
APB write of IRQ_STATUS against an event  the event wins: its bit stays set
APB read of FRAME_CYCLES against its      the read returns the previous frame's value
update                                    when the core takes it at the updating edge
sync event against a beat at one edge     the beat belongs to the new frame
sync event while busy                     overrun: the write half is discarded, the running frame
                                          completes
========================================  =========================================================

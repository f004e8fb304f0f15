Interface
=========

Chaldene-HMP receives 64-bin per-pixel histograms from the four column-quarter
lanes of the front end and sends 2x2, 4x4 and 8x8 region histograms to the
peak detector. This document defines every port and register of the top and of
the two partitions, and the outcome wherever two requests can meet on one
address or resource. Numbers that verification needs are given here once.
Sizes come from package ``hmp_pkg``.

Conventions
-----------

Every bus uses valid/ready. A transfer happens on a rising ``clk`` edge at
which both valid and ready are high. Valid, once raised, is not required to
stay high, and the block never assumes it does. A bin is an unsigned 16-bit
count. Bin ``i`` of a 128-bit word sits at bits ``16*i+15 : 16*i``. Cycle
numbers count rising edges of ``clk``.

Top ports
---------

Front-end lanes
~~~~~~~~~~~~~~~

There are four lanes, ``fe0_`` to ``fe3_``. Lane ``q`` carries column quarter
``q`` (columns ``64*q`` to ``64*q+63``), lane 0 at the west.

============== ===== ===== ======================================================
port           dir   width meaning
============== ===== ===== ======================================================
``feN_valid``  in    1     beat offered
``feN_ready``  out   1     beat accepted when high with valid
``feN_data``   in    128   eight bins of one pixel
``feN_offset`` in    4     time offset of the pixel, read on the pixel's first beat
``feN_sof``    in    1     first beat of a frame
============== ===== ===== ======================================================

A pixel is eight beats. Beat ``k`` carries bins ``8*k`` to ``8*k+7``. The two
pixels of a column pair, A (even column) and B (odd column), alternate beat by
beat: A0, B0, A1, B1, up to A7, B7, so a column pair takes 16 beats. A row of
a quarter is the 32 column pairs in column order, 512 beats. A frame is
``R`` rows, where ``R`` is the configured rows per frame, a multiple of 8 from
8 to 256.

The offset of a pixel is read on its beat 0 (A0 or B0). On other beats it is
ignored. ``feN_sof`` must be high on beat A0 of pair 0 of row 0 and low on
every other beat. The lane counts beats to know the pixel, pair, row and frame,
and the count decides. A beat whose ``sof`` disagrees with the count sets the
lane's framing error flag in the status and is otherwise processed by its
count. After ``rst_n`` the first accepted beat on each lane is beat A0 of row
0 of a frame.

Peak detector
~~~~~~~~~~~~~

============== ===== ===== ======================================================
port           dir   width meaning
============== ===== ===== ======================================================
``pd_valid``   out   1     beat offered
``pd_ready``   in    1     beat accepted when high with valid
``pd_data``    out   256   sixteen bins
``pd_level``   out   2     0 for 2x2, 1 for 4x4, 2 for 8x8
``pd_x``       out   7     region column at that level
``pd_y``       out   7     region row at that level
``pd_last``    out   1     last beat of a histogram
``pd_eof``     out   1     last beat of a frame
============== ===== ===== ======================================================

A histogram is four beats. Beat ``j`` carries bins ``16*j`` to ``16*j+15``.
Beats of one histogram are never interleaved with another histogram. Valid may
fall between beats of a histogram. Once ``pd_valid`` is high, it and every
``pd_`` output hold until the beat is accepted, except that ``rst_n`` forces
``pd_valid`` low. ``pd_level``, ``pd_x`` and ``pd_y`` are
the same on all four beats.

Region coordinates count over the whole sensor. A 2x2 region ``(x, y)``
covers columns ``2x`` and ``2x+1`` and rows ``2y`` and ``2y+1``, so ``x``
runs from 0 to 127. A 4x4 region covers columns ``4x`` to ``4x+3`` and rows
``4y`` to ``4y+3`` (``x`` from 0 to 63). An 8x8 region covers columns ``8x``
to ``8x+7`` and rows ``8y`` to ``8y+7`` (``x`` from 0 to 31). ``y`` runs
to ``R/2-1``, ``R/4-1`` or ``R/8-1``.

A frame of ``R`` rows gives ``64*R`` 2x2, ``16*R`` 4x4 and ``4*R`` 8x8
histograms, each exactly once. ``pd_eof`` is high on the last beat of the
last histogram of the frame and on no other beat.

Passing depth bus
~~~~~~~~~~~~~~~~~

``depth_in[287:0]`` is registered twice and leaves as ``depth_out[287:0]``
exactly two cycles later, whatever the rest of the block does. It has no
valid, no ready and no reset. The registers are a west stage beside the
``depth_in`` pins and an east stage beside the ``depth_out`` pins.

Configuration ring
~~~~~~~~~~~~~~~~~~

============== ===== ==========================================================
port           dir   meaning
============== ===== ==========================================================
``ring_clk``   in    100 MHz ring clock, asynchronous to ``clk``
``ring_rst_n`` in    ring reset, asserted low, asynchronous assertion
``cfg_in``     in    serial data in
``cfg_shift``  in    shift enable
``cfg_update`` in    apply the configuration and capture the status
``cfg_out``    out   serial data out, ring bit 0
============== ===== ==========================================================

The ring is a 32-bit shift register on ``ring_clk``. On a rising edge with
``cfg_shift`` high it shifts toward bit 0: bit 31 takes ``cfg_in`` and
``cfg_out`` shows the new bit 0. A host therefore writes and reads bit 0
first.

===== ============= ========================================================
bits  field         meaning
===== ============= ========================================================
4:0   ``rows_code`` rows per frame is ``8*(rows_code+1)``
5     ``sof_clear`` clear the framing flags at this update's status capture
7:6   reserved      kept in the ring, no effect, written as 0
23:8  ``frames``    frames completed (``pd_eof`` beats accepted), wraps
27:24 ``sof_err``   framing error flag of lanes 3 to 0, held until cleared
31:28 reserved      reserved, 0 after a status load
===== ============= ========================================================

Bit 5 was reserved before release 1.4. The host must write bits 7:5 as 0
in every update that is not meant to clear the flags. This holds for hosts written
for earlier releases too, which may have left the reserved bits at any
value and would now clear flags that they never read. Bits 7:6 must
always be written as 0.

An update is a four-phase request and acknowledge between the clocks. On a
rising ``ring_clk`` edge with ``cfg_update`` high, ``cfg_shift`` low and the
handshake idle, ring bits 5:0 are copied into the shadow register and the
request rises. Bits 7:6 are not copied. The core copies shadow bits 4:0 into
its configuration register and captures the status in the same cycle, at the
third rising ``clk`` edge after the ``ring_clk`` edge that raises the
request, or the fourth when the synchronizer resolves late, then raises the
acknowledge. When the ring sees the acknowledge it loads the
captured status into ring bits 31:8 and drops the request, and the core
drops the acknowledge when it sees the request low. Ring bits 7:0 keep their
value at the load, and a shift on the edge of the load is lost. The
handshake is idle when the request is low and the synchronized acknowledge
is low. An update given while it is not idle, or with ``cfg_shift`` high, is
ignored. The host's next shift or update may come on the eighth rising
``ring_clk`` edge after the update edge. The status that it then shifts out
was captured at that update.

The framing flag of a lane is set when the lane's slice reports a framing
error (``stat_sof_err``) and stays set until a status capture clears it.
A capture whose shadow bit 5 (``sof_clear``) is set captures the flags and
clears all four in the same cycle. A beat whose ``sof`` disagrees, accepted
at ``clk`` edge E, is in every status captured from edge E+3 on. An error
reported in the capture cycle still sets its flag, so it is not in that
status and is reported at the next update. With ``sof_clear`` at 0 the capture leaves the flags as they
are. A host that reads and clears the flags therefore sets ``sof_clear``
in the update whose status it reads, and misses no error.

A new configuration takes effect at a frame start and is the same for all
four quarters within a frame. It is chosen at the first beat of a frame on
the first lane to start that frame, from the configuration register as it
stands in that cycle. Each quarter switches at its own first beat of that
frame.

The registers of the ring and the configuration:

=========================== ============ ===== ============== ===== ============================================
register                    clock        bits  reset          value contents
=========================== ============ ===== ============== ===== ============================================
ring                        ``ring_clk`` 32    ``ring_rst_n`` 0     the shift register above
shadow                      ``ring_clk`` 6     none                 ring bits 5:0 of the last update
request                     ``ring_clk`` 1     ``ring_rst_n`` 0     update waiting for the core
ring logic reset            ``ring_clk`` 1     none                 the ring reset synchronizer's output one
                                                                    edge later, the reset of the ring and of
                                                                    the update term
configuration register      ``clk``      5     ``rst_n``      31    rows code for the next frame start
acknowledge                 ``clk``      1     ``rst_n``      0     the configuration register holds the shadow
frame configuration         ``clk``      2x5   ``rst_n``      31    rows code of the frames of each parity
frame starts of each slice  ``clk``      4x2   ``rst_n``      0     changes of the slice's ``stat_frame``,
                                                                    modulo 4
frame starts of the leader  ``clk``      2     ``rst_n``      0     new frames started, modulo 4
``ctl_rows`` of each slice  ``clk``      4x5   ``rst_n``      31    the entry of the slice's ``stat_frame``
accepted end of frame       ``clk``      1     ``rst_n``      0     a ``pd_eof`` beat accepted at the top's port
                                                                    at the edge before
frames completed            ``clk``      16    ``rst_n``      0     ``pd_eof`` beats accepted at the top's port,
                                                                    counted one edge later
framing flags               ``clk``      4     ``rst_n``      0     set by the slice's ``stat_sof_err``, held,
                                                                    cleared at a capture with ``sof_clear``
captured status             ``clk``      20    none                 frames completed with the accepted end of
                                                                    frame, and framing flags, at the copy
=========================== ============ ===== ============== ===== ============================================

The status is captured once for each request. A copy that repeats a
request after ``rst_n`` leaves the captured status as it was and clears no
flag.

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ==========================================================
port           dir   meaning
============== ===== ==========================================================
``clk``        in    core clock, 1.0 GHz
``rst_n``      in    core reset, asserted low, asynchronous assertion
============== ===== ==========================================================

``rst_n`` is synchronized in the top by a two-stage synchronizer with
asynchronous clear. Its output passes one distribution register in the top
and one local register in each partition and in the top's own logic, so every
core register sees the reset at the same depth and is cleared at the third
rising ``clk`` edge after assertion. The reset is synchronous inside the
partitions.

``feN_ready`` and ``pd_valid`` are forced low by an AND with the
synchronizer output from the moment ``rst_n`` falls. The gate opens only
from a register that rises one cycle after every partition has left reset.
With ``rst_n`` released before rising edge 0, the first beat can be accepted
at rising edge 5.

``ring_rst_n`` clears a two-stage synchronizer on ``ring_clk`` at once. The
ring register and the update logic take their reset from a register after
the synchronizer, so that they see this reset only at a ``ring_clk`` edge.
After ``ring_rst_n`` falls, a shift or update on the next rising
``ring_clk`` edge is still taken, and the ring clears on the edge after it,
or one edge later when the fall came within the setup window of the first.
The update request also reads the synchronizer output. It clears on the
first rising ``ring_clk`` edge after the fall, or on the second when the
fall came within the setup window of the first, and a request that an
update sets on that edge clears on the next one. With edge 1 the first
rising ``ring_clk`` edge after release, the first shift or update may come
on edge 4, or edge 5 when the synchronizer resolves late. Shifts and
updates on the earlier edges are ignored.

What each reset does:

============== =============================================================
reset          effect
============== =============================================================
``rst_n``      every core control register returns to its reset value:
               the configuration to 256 rows, all counters, flags, queues
               and pipelines to empty, the acknowledge low. Bank contents
               and the captured status are data and are kept, but are
               never used before being written. A frame in progress is
               dropped, and the next beat on each lane is the first beat
               of a frame. With edge 0 the first rising ``clk`` edge after
               release, an update whose request is still high at edge 2
               is applied at edge 4, even if it had been acknowledged
               before the reset; one whose request fell before edge 2 is
               not, and a request falling within the synchronizer's
               window of edge 2 may get either outcome. A ``pd_eof`` beat
               offered in the ``clk`` cycle in which ``rst_n`` falls is
               not accepted, because ``pd_valid`` falls at once, and is
               not counted. One offered when ``rst_n`` falls inside the
               setup window of the edge may be counted or not, whether or
               not the peak detector takes it.
``ring_rst_n`` the ring register and the request clear. An update on the
               first rising ``ring_clk`` edge after ``ring_rst_n`` falls
               is applied whole: the shadow takes it, the request rises
               and the core copies it and captures the status, which the
               ring, in reset, does not load. An update on the second
               edge is applied whole when the fall came within the setup
               window of the first edge, and is ignored otherwise; later
               ones are ignored until the reset ends. The shadow, the
               request and the core's configuration never keep part of an
               update. The shadow register keeps its value, and the
               acknowledge synchronizer keeps following the core's
               acknowledge. The core keeps its configuration, and a copy
               that has already happened stands. The core drops its acknowledge when it sees
               the request low.
``ring_rst_n`` when asserted between a capture with ``sof_clear`` and the
               status load, it discards the captured status, and the flags
               that the capture cleared are lost. The core cannot tell a
               status load from a ring reset, so it cannot keep them. A ring
               reset after the load clears the loaded status in the ring
               with the same outcome.
both           both of the above. With ``ring_rst_n`` falling before
               ``rst_n`` or no more than 7 ``clk`` cycles after it, a
               request that is high when the resets fall, whether left by
               an update or by power-up, is low before edge 2 after the
               release of ``rst_n``, so the configuration is 256 rows. An
               update on the first ``ring_clk`` edge after ``ring_rst_n``
               falls is applied at edge 4 when its request is still high at
               edge 2, and is lost otherwise.
============== =============================================================

Minimum lengths: ``rst_n`` low for 16 ``clk`` cycles, ``ring_rst_n`` low for
4 ``ring_clk`` cycles. The ``rst_n`` figure covers the synchronizer (2), the
distribution (2), the port gate (1) and the deepest pipeline, which clears in
one cycle because the reset is synchronous, with margin. With both resets,
it also covers the clear of a request that was high when they fell: the
request is low one ``ring_clk`` period and a setup window after
``ring_rst_n`` falls (10.0 ns at 100 MHz), and the core reads it through
its two-stage synchronizer at edge 2 after release, at least 18 ``clk``
cycles after ``rst_n`` falls, hence the 7 cycles by which ``ring_rst_n`` may
follow. The ``ring_rst_n`` figure covers the ring logic's reset register (1,
or 2 when the fall comes within a setup window), the clear of a request
that an update sets on the first edge (1) and the time the core needs to
see the request fall and drop its acknowledge (under 5 ``clk`` cycles), so
the handshake is idle when the ring's logic leaves reset. ``ring_clk`` must run through every ring
reset, since its length is counted in ``ring_clk`` cycles, also where the
ring is never used. It may stop while the handshake is idle.



Scan and test
~~~~~~~~~~~~~

============== ===== ===== =====================================================
port           dir   width meaning
============== ===== ===== =====================================================
``scan_en``    in    1     shift enable of every scan chain
``test_mode``  in    1     forces every clock gate open
``scan_in``    in    24    chain inputs
``scan_out``   out   24    chain outputs
============== ===== ===== =====================================================

Chains 0 to 22 are on ``clk``. Each slice has two chains (``u_slice0`` 0
and 1, ``u_slice1`` 4 and 5, ``u_slice2`` 8 and 9, ``u_slice3`` 12 and 13),
the level engine fourteen (2, 3, 6, 7, 10, 11, 14 to 20 and 22) and the top
chain 21. Chain 23 holds the ring registers and is on
``ring_clk``. Every register except the synchronizers is on a chain. Spare
scan flops (``spare_``) whose clocks are tied are on none, and a spare flop
that an ECO clocks joins a chain. In functional use ``scan_en`` and ``test_mode`` are low.

Throughput and latency
----------------------

With every lane offering a beat in every cycle and ``pd_ready`` held high,
every lane accepts one beat per cycle, so a row takes 512 cycles, and no
``hold`` is raised. The output order is then: during the odd rows the 2x2
histograms leave in strict quarter turn, quarter 0, 1, 2, 3 for each column
pair. The formatter waits for the quarter whose turn it is while that
quarter's 2x2 histogram is filling, unless the quarter is held or has sent
no word for 16 cycles, and only read-back histograms of the other quarters
may pass it meanwhile. Otherwise it serves the quarters round robin from
the one served last. The 4x4 and 8x8 histograms of a row band leave after
the band's last add has returned.
With lanes that offer a beat in every cycle but start apart, the first two
frames can take more than 512 cycles per row, and from the third frame on a
row takes 512 cycles.
With lanes not in step the order within a quarter stays as given below, and
the order between quarters is free.

Within a quarter the order is fixed:

- 2x2 histograms in row order, and within a row in column-pair order;
- for each 4x4 row band ``y4``, its 16 regions in column order; when ``y4``
  is odd (the band ends an 8x8 band), 8x8 region ``l`` follows 4x4 region
  ``2l+1``;
- the order between a quarter's 2x2 histograms and its 4x4 and 8x8
  histograms is free.

After the last beat of a frame has been accepted on all lanes, every
histogram of that frame and the ``pd_eof`` beat leave within 1,024 cycles
with ``pd_ready`` held high. They do not wait for more input.

``pd_eof`` separates frames. No histogram of frame ``N+1`` leaves before the
``pd_eof`` beat of frame ``N`` has been accepted. A quarter whose next-frame
histograms are waiting is held, and the other quarters go on.

A level-engine ``ADD`` or ``RD`` returns within 9 cycles of its request
without contention, at every bank (the latency table below).

Partition ports
---------------

Slice (``hmp_slice``)
~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ==================================================
port                 dir   width meaning
==================== ===== ===== ==================================================
``clk``              in    1     core clock
``rst_n``            in    1     synchronous reset, low active, from the top's distribution register
``scan_en``          in    1     scan shift enable
``test_mode``        in    1     clock gates open
``scan_in``          in    2     chain inputs
``scan_out``         out   2     chain outputs
``fe_valid``         in    1     lane beat offered
``fe_ready``         out   1     lane beat accepted; driven by a register
``fe_data``          in    128   lane bins
``fe_offset``        in    4     pixel offset
``fe_sof``           in    1     frame start flag
``hold``             in    1     stop local operations
``ctl_rows``         in    5     rows code of the slice's current frame
``stat_frame``       out   1     parity of frames started
``stat_sof_err``     out   1     one-cycle pulse on a framing error
``sreq_valid``       in    1     crossbar request
``sreq_bank``        in    1     bank 0 or 1 of this slice
``sreq_op``          in    2     ``WR`` 0, ``ADD`` 1, ``RD`` 2
``sreq_addr``        in    8     bank word
``sreq_tag``         in    9     returned unchanged
``sreq_data``        in    128   word to write or add
``sret_valid``       out   1     return
``sret_xbar``        out   1     1 for a crossbar operation, 0 for a local one
``sret_bank``        out   1     bank that made it
``sret_op``          out   2     operation
``sret_addr``        out   8     bank word
``sret_tag``         out   9     request tag, or the local tag
``sret_data``        out   128   sum or stored word
==================== ===== ===== ==================================================

Every output is driven by a register, except ``scan_out`` after stitching.

``stat_frame`` is 0 after reset and toggles at the rising edge after the one
at which the slice accepts the first beat of a frame. ``ctl_rows`` must be
the configuration of the frame given by ``stat_frame``. The slice reads it
only at the end of a row, which is never within 8 cycles of a toggle.

The slice splits its beats into column pair ``p`` (0 to 31), word ``k`` (0 to
7) and row ``r``. It shifts each pixel by its offset: output bin ``j`` of the
pixel is input bin ``j-o``, zero for ``j < o``, and input bins above
``63-o`` are dropped. It then adds the two shifted pixels of the pair bin by
bin with saturation at 65535, which gives 2x1 word ``k``. The word goes to
bank ``(k+p) mod 2`` of the slice, at address ``4p + k/2`` (integer
division). On even rows it is written (``WR``). On odd rows it is added
(``ADD``), the 2x2 sum is written back in place and returned with
``sret_xbar`` low and the local tag:

========= =======================================================
tag bits  meaning
========= =======================================================
8         parity of the frame, ``stat_frame`` when the beat came
7         the row is the last of its frame
6:0       ``r/2``, the 2x2 region row
========= =======================================================

From a local return the level engine recovers ``p = addr/4`` and
``k = 2*(addr mod 4) + (bank XOR (p mod 2))``.

A slice holds each lane beat for alignment. Ingress stalls (``fe_ready``
low) only when the bank that the next word goes to has no free queue entry,
counting the words already on their way to it.

Banks and their operations
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is one 256-word by 128-bit store made of two ``fakeram_256x64``
(bins 0 to 3 in the first, 4 to 7 in the second), with its own read-add-write
unit. A bank reads in its read slots and writes in its write slots. Bank 0
reads in cycles with an even count since reset and writes in odd ones; bank
1 is one cycle later. Every operation takes one read slot and the write slot
three cycles after it.

========== ====== ========================== ===========================
operation  reads  writes                     returns
========== ====== ========================== ===========================
``WR``     no     the data                   nothing
``ADD``    yes    saturating sum, bin by bin the sum
``RD``     yes    nothing                    the stored word
========== ====== ========================== ===========================

Outcomes where requests meet:

- An operation sees the effect of every earlier operation on the same bank
  and address, in the order in which they took their read slots. The
  read-add-write unit forwards the word of the operation in the previous
  read slot of that bank when its write has not yet happened, whether that
  operation came from the crossbar or from the local queue.
- A crossbar request takes the bank's next read slot. A local operation takes
  a read slot that no crossbar request wants. The crossbar and local
  operations on one address are therefore ordered by read slot, crossbar
  first in a tie.
- Each bank has its own inlet register for crossbar requests. The top sends
  at most one crossbar request to a bank in any four cycles, so the inlet is
  always empty when a request arrives. A request into a full inlet is an
  error that the slice's assertion reports.
- Local operations wait in a four-entry queue per bank, in order.
- ``hold`` stops only local operations from leaving the queues. Crossbar
  requests still reach the banks of a held slice. After ``hold`` rises at
  the slice, no local operation takes a read slot from the next cycle on.
- Returns leave one per cycle at most; bank 1's returns come one cycle after
  bank 0's slot, so the two never collide.

Level engine (``hmp_level_engine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================= ===== ===== ================================================
port                    dir   width meaning
======================= ===== ===== ================================================
``clk``, ``rst_n``,     in          as for the slice
``scan_en``,
``test_mode``
``scan_in``             in    14    chain inputs
``scan_out``            out   14    chain outputs
``lreqN_valid``         out   1     request N (N is 0 or 1), from a register
``lreqN_ready``         in    1     the top takes the request; from a register
``lreqN_bank``          out   3     bank ``2*slice + bank``
``lreqN_op``            out   2     operation
``lreqN_addr``          out   8     bank word
``lreqN_tag``           out   9     returned unchanged
``lreqN_data``          out   128   word
``lretS_valid``         in    1     return of slice S (S from 0 to 3)
``lretS_xbar``          in    1     as ``sret_xbar``
``lretS_bank``          in    1     as ``sret_bank``
``lretS_op``            in    2     as ``sret_op``
``lretS_addr``          in    8     as ``sret_addr``
``lretS_tag``           in    9     as ``sret_tag``
``lretS_data``          in    128   as ``sret_data``
``lhold``               out   4     hold of quarter 3 to 0, from a register
``pd_*``                            as at the top, ``pd_valid`` ungated
======================= ===== ===== ================================================

The level engine receives every return of slice ``q`` on ``lretq_``, so
quarter ``q`` is slice ``q``. It never sends two requests for one bank within
four cycles, nor two requests for one slice in one cycle. The top enforces
both rules again. Both also hold while ``lreqN_ready`` is low, because a
waiting request keeps its bank busy until the cycle after it is taken and
holds back the other port's requests to its slice. Two requests of one
quarter are then taken at least two cycles apart, so the quarter still
receives at most one return per cycle.

The tag of a request comes back unchanged on the return:

=============================== ===========================================================
request                         tag bits
=============================== ===========================================================
``WR`` or ``ADD`` of a 4x4 slot 8 frame parity, 7 last region row of the frame, 6 zero,
                                5:0 the 4x4 region row
``WR`` or ``ADD`` of an 8x8     8 frame parity, 7 last region row of the frame, 6:5 zero,
slot                            4:0 the 8x8 region row
``RD``                          8:5 zero, 4:3 block of the quarter's output share, 2:0 the
                                word ``k``
=============================== ===========================================================

Coarse slots. 4x4 region ``x`` (``x = 16q + i``, ``i`` from 0 to 15) keeps
word ``k`` at address ``128 + x`` of bank ``(x + k + 2*floor(x/16)) mod 8``.
8x8 region ``x`` (``x = 8q + l``) keeps word ``k`` at address ``192 + x`` of
bank ``(x + k + 2*floor(x/8)) mod 8``. Bank ``b`` is bank ``b mod 2`` of
slice ``b/2``.

Merging. When the finished 2x2 words ``k`` of column pairs ``2i`` and
``2i+1`` of quarter ``q`` have both returned, their saturating sum is sent to
4x4 slot ``(16q+i, k)``: ``WR`` when the 2x2 region row is even, ``ADD`` when
odd. The return of that ``ADD`` is the finished 4x4 word. When the finished
4x4 words ``k`` of regions ``2l`` and ``2l+1`` have both returned, their sum
goes to 8x8 slot ``(8q+l, k)``: ``WR`` when the 4x4 region row is even,
``ADD`` when odd. A region is finished when all eight of its ``ADD`` returns
have come. The 2x2 words of the two pairs, and the 4x4 words of the two
regions, may return in either order.

Pending operations. A merge operation waits in the pairing entry that
made it until it is sent. Each quarter has two sets of eight 4x4 entries
and two sets of eight 8x8 entries, one for each region of a pair of
regions, so an operation never has to leave before the next region needs
its entry.

Slot flags. Each 4x4 and 8x8 slot has a flag that is set when its region is
finished and cleared when all eight read-back words of it have returned. A
``WR`` to a slot whose flag is set waits in its entry, and it never delays
another operation or a read-back.

Request slots. Quarter ``q`` sends on ``lreq(q mod 2)`` in cycles whose
parity since reset is ``floor(q/2)``, one request in two cycles at most. In
its slot a quarter sends the first of its candidates whose bank is free, in
the order 4x4 operation, 8x8 operation, read-back ``RD``. The engine keeps
one bank mirror for both ports, so the top never has to hold a request.

Read-back. A finished region is read by eight ``RD`` requests into a block
of its own quarter's output share, allocated before the first ``RD`` is
sent, and leaves as one histogram. A band's read-back starts once its
regions are finished and the quarter's 2x2 stream of that row has ended or
has sent nothing for 16 cycles, so it never waits for further input. Its
order within the quarter is the order given above.

Output share. Each quarter's share is a queue of four histogram blocks of
eight words. 2x2 histograms and read-back histograms take blocks in the
order in which they start, and a histogram leaves only when its block is
complete. A read-back block may leave ahead of an unfinished 2x2 block.

Hold. ``lhold[q]`` is raised when quarter ``q``'s share would have less room
than the returns already on their way (after ``lhold[q]`` rises, at most 8
more local returns of slice ``q`` arrive), or when an operation of the
quarter is blocked. It is never raised for an incomplete head block, so a
hold cannot wait on words that the hold itself stops. While a merge write
waits on an unread slot, read-back histograms leave ahead of 2x2
histograms.

Top
~~~

Between the level engine and the slices the top has, for each request port,
a two-entry queue whose not-full state drives ``lreqN_ready``, and a
scheduler. In each cycle the scheduler sends each queue head whose bank has
had no request in the last three cycles and whose slice is not taken in this
cycle by the other port, the older head first. A slice's ``sreq_`` is the
granted head. Each slice's return passes one return register in the top on
its way to ``lret``. ``lhold`` passes one register to the slice's ``hold``.

Latency of a level-engine request without contention:

==================================== ========= ===================
register                             cycle     place
==================================== ========= ===================
request out                          0         level engine
request queue (crossbar, scheduler)  1         top
bank inlet                           2         slice
SRAM address captured                3 or 4    bank, read slot
read data with sum                   4 or 5    bank
slice return out                     5 or 6    slice
return register                      6 or 7    top
return in                            7 or 8    level engine
==================================== ========= ===================

The top keeps two frame configurations, indexed by frame parity, and counts
each slice's frame starts (changes of its ``stat_frame``) modulo 4. A start
is a new frame when that slice has started as many frames as the slice that
has started most; the top then copies the configuration register into the
entry of the new frame's parity and counts the new frame. A slice is never
more than two frame starts behind that slice, since a lane cannot finish
frame ``N+1`` before frame ``N`` has left ("Throughput and latency"), so the
count tells a later start of frame ``N`` from a start of frame ``N+2``, and
only frames ``N`` and ``N+1`` are in use at a time. Each slice's
``ctl_rows`` is the entry of its own ``stat_frame``.

Where requests meet
-------------------

The table lists every place where two requests can meet on one address or
resource, with the outcome. Where a rule is given above, the row names its
section.

=============================== =========================================== ==========================================
place                           requests                                    outcome
=============================== =========================================== ==========================================
frame configuration             first beats of a frame on several lanes,    one choice for the frame, at the first of
                                in one cycle or apart                       them ("Configuration ring")
configuration register          an update copied at the edge that accepts   the frame takes the register as it stood
                                the first beat of a frame                   before the copy, and the update applies
                                                                            from the next frame
configuration register          an update while a frame runs                no effect on the running frame
lanes at the output             histograms of several quarters ready at     "Throughput and latency"; the order
                                once                                        between quarters is otherwise free
lanes across frames             a quarter's histogram of frame ``N+1``      waits for the ``pd_eof`` beat of frame
                                and frame ``N`` unfinished                  ``N``, and the quarter is held
bank address                    a local and a crossbar operation            never: local operations use words 0 to
                                                                            127, crossbar operations words 128 to 223
bank read slot                  crossbar inlet and local queue head         "Banks and their operations"
bank returns                    returns of the two banks of a slice         never in one cycle ("Banks and their
                                                                            operations")
engine request port             the two quarters of one port                alternate cycles by phase ("Request
                                                                            slots")
engine request ports            requests of both ports for one slice        never taken in one cycle; port 1's
                                                                            choice keeps off port 0's slice, and a
                                                                            waiting choice of port 0 moves first
engine request ports            two requests for one bank                   never within four cycles, by the bank
                                                                            mirror
engine candidates               a quarter's 4x4 and 8x8 operations and      4x4, then 8x8, then read-back, the
                                read-backs in one slot                      oldest block first when one of its banks
                                                                            is free; within a kind the lowest entry
                                                                            or bank that is free
4x4 or 8x8 slot                 a merge ``WR`` and an unread slot           the write waits ("Slot flags")
output share write port         a local 2x2 word and a read-back word in    the local word is written, and the
                                one cycle                                   read-back word is dropped and its ``RD``
                                                                            sent again
top request queues              heads of both queues for one slice          the older head first, and port 0 when
                                                                            both arrived in one cycle
top request queues              a head whose bank had a request in the      waits for the bank
                                last three cycles
ring                            a shift on the edge of a status load        the load is taken and the shift is lost
ring                            an update while the handshake is busy, or   ignored
                                with ``cfg_shift`` high
framing flags                   an error reported in the capture cycle of   the flag is set, and the error is in the
                                an update with ``sof_clear``                next update's status
framing flags                   ``ring_rst_n`` between a capture with       the status and the cleared flags are lost
                                ``sof_clear`` and the status load           ("Clocks and resets")
resets                          an update near ``rst_n`` or                 "Clocks and resets"
                                ``ring_rst_n``
passing bus                     none                                        ``depth_out`` follows ``depth_in`` two
                                                                            cycles later whatever else happens
=============================== =========================================== ==========================================

Integration
===========

Chaldene-HMP is delivered as the hardened block ``hmp_top``, which holds
four instances of the slice ``hmp_slice`` (``u_slice0`` to ``u_slice3``)
and one of the level engine ``hmp_level_engine`` (``u_level``). This
manual gives what the chip team needs to place, connect, time and test the
block. The ports and their behaviour are defined in ``interface.rst``, the
constraints in ``constraints.rst`` and the floorplan in ``floorplan.rst``.

Hand-off views
--------------

``make handoff`` gathers the views of every level into
``build/handoff/LEVEL/`` and reads each of them back. The LEF and the
Liberty views are read by the timer together with a netlist that holds one
instance of the level, the netlist is linked and read with the
constraints of both modes and with its parasitics, and the GDS is opened
and its top cell compared with the LEF outline. A view that is missing,
empty or unreadable fails the target (``make handoff-check`` repeats the
reading alone).

=============================== ============================================ ==================
file                            contents                                     written by
=============================== ============================================ ==================
``LEVEL.gds``                   layout, with the kit's cells and, for the    ``gds-LEVEL``
                                top, the partitions' own GDS merged in
``LEVEL.lef``                   outline, signal and supply pins,             ``abstract-LEVEL``
                                obstructions of every layer used
``LEVEL_slow.lib``              timing model at SS                           ``abstract-LEVEL``
``LEVEL_typical.lib``           timing model at TT                           ``abstract-LEVEL``
``LEVEL_fast.lib``              timing model at FF                           ``abstract-LEVEL``
``LEVEL.v``                     routed netlist, fill and taps included       ``final-LEVEL``
``LEVEL.spef``                  parasitics of the routed wires               ``final-LEVEL``
``constraints/LEVEL_func.sdc``  functional mode                              ``constraints/``
``constraints/LEVEL_shift.sdc`` scan shift mode                              ``constraints/``
=============================== ============================================ ==================

The flow extracts one parasitic corner with the kit's rules and times both
corners with it. The Liberty views are written from the routed database,
its parasitics and the ``func`` constraints, one session for each corner,
with the port drivers left out (``constraints.rst``, "Partition views at
the top"). The mode files read ``constraints/LEVEL_ports.sdc`` and
``constraints/hmp_environment.sdc`` by a path relative to the level's
folder, so they are read from there. The environment file sources the
sign-off installation's ``sdc.tcl``, which gives the port budgets their
reference at the mean clock arrival once the clock trees are built.

The top's LEF and Liberty views are written the same way as the
partitions', with the partitions' views loaded (``abstract-hmp_top``).
Its LEF keeps the supply pins on M9 and cuts each pin layer's obstruction
back in front of the pins.

Pins
----

Every pin of every level has a fixed place in its level's pin plan
(``flow/LEVEL.pins.tcl``), set by the floorplan stage and held by the
floorplan check. The rules and the plan of each level are in
``floorplan.rst``, "Pin plan", and the placed pins of the routed layouts,
with their layers and spans, in ``pins.rst`` (``make pin-order``). Each bus
is in index order, from the west along the north and south edges and from
the south along the east and west edges, with its valid, ready and other
control signals in front of bit 0.

====================================== ====== ====== ========= ===========================================
top ports                              edge   layer  pitch     place
====================================== ====== ====== ========= ===========================================
``fe0_*``                              north  M5     0.192 um  above the lane pins of ``u_slice0``,
                                                               index order from the west
``fe1_*``                              north  M7     0.192 um  2 um east of lane 0, index order from
                                                               the west
``fe2_*``                              north  M7     0.192 um  2 um west of lane 3, index order from
                                                               the east
``fe3_*``                              north  M5     0.192 um  above the lane pins of ``u_slice3``,
                                                               index order from the east
``scan_in``, ``scan_out``, ``clk``,    north  M5     0.192 um  over the top's region: chains 0 to 7, 20
``rst_n``, ``scan_en``, ``test_mode``                          and 23 from x 102 um, then the clock,
                                                               reset and enables with chains 16 to 19
                                                               and 21 from x 178 um, chains 8 to 15 and
                                                               22 from x 255 um, each chain's input
                                                               beside its output
``pd_*``                               south  M5     0.144 um  below the ``pd_*`` pins of ``u_level``,
                                                               from x 160.5 um
``ring_clk``, ``ring_rst_n``,          west   M6     0.128 um  from y 188.0 um
``cfg_in``, ``cfg_shift``,
``cfg_update``, ``cfg_out``
``depth_in[i]``                        west   M6     0.128 um  y = 189.584 + 0.128 i um
``depth_out[i]``                       east   M6     0.128 um  y = 189.584 + 0.128 i um
====================================== ====== ====== ========= ===========================================

The chip's passing bus crosses the block in straight lines, since
``depth_in[i]`` and ``depth_out[i]`` are at the same height. The
peak-detector stream leaves the south edge in index order from the west.

The lanes reach the north edge with lane 0 at the west. Lanes 0 and 1 run
in index order from the west. ``u_slice2`` and ``u_slice3`` are placed
mirrored (MY), so their lane pins run from the east, and lanes 2 and 3 of
the top follow them, with bit 0 at the east end of each. The other choice,
index order from the west on every lane, would make the top cross each
wire of lanes 2 and 3 over every other wire of its lane, 135 horizontal
tracks over a north slice or in the 4.86 um north band, where the passing
bus holds M6. The chip's front-end lanes 2 and 3 must therefore arrive
with bit 0 at the east, which costs the chip the crossing only if its own
source runs the other way.

Within the partitions, ``u_slice2`` and ``u_slice3`` face west with the
slice's east edge, so the slice's bank ports run from the south at every
slice. The level engine's request ports alternate bit by bit, and its
return ports are whole buses, ports 0 and 1 at the west end of its north
edge and ports 2 and 3 at the east end.

Port budgets
------------

The top's port budgets are fixed by the specification as shares of the
clock period. A path that crosses a partition edge gets one period, split
into the share of the side that launches, the top's wire and the share of
the side that captures (``constraints.rst``, "Partition budgets"). The
top's own registers take 200 ps when they launch and 450 ps when they
capture, and the top's wire is 150 ps between the top's region and a
partition, 100 ps from the lane pins to a slice and 50 ps from the level
engine's south edge to the ``pd_*`` pins. The partition budget is the
external delay that the partition's constraints set, in ps in ``func``,
and the partition keeps the rest of the period.

=================== ================================= ===== ================================== ===== ==========
interface           partition ports                   dir   other side                         wire  budget
=================== ================================= ===== ================================== ===== ==========
lanes               slice ``fe_valid``, ``fe_data``,  in    400, the top's ``fe*`` budget      100   500
                    ``fe_offset``, ``fe_sof``
lanes               slice ``fe_ready``                out   400, the top's ``fe*`` budget      150   550
                                                            (through the reset gate)
bank requests       slice ``sreq_*``                  in    350, request queue and grant       150   500
bank returns        slice ``sret_*``                  out   450, return register               150   600
control             slice ``hold``, ``ctl_rows``,     in    200, hold, frame configuration     150   350
                    ``rst_n``                               and distribution registers
status              slice ``stat_frame``,             out   450, configuration registers       150   600
                    ``stat_sof_err``
level requests      engine ``lreq*`` but ready        out   450, request queue                 150   600
queue state         engine ``lreq*_ready``            in    100, queue full flag               150   250
level returns       engine ``lret*``                  in    200, return registers              150   350
hold                engine ``lhold``                  out   450, hold register                 150   600
peak detector       engine ``pd_*`` but valid, ready  out   500, the top's ``pd_*`` budget     50    550
peak detector       engine ``pd_valid``               out   500, the top's ``pd_*`` budget     100   600
                                                            (through the reset gate)
peak detector       engine ``pd_ready``               in    500, the top's ``pd_*`` budget     50    550
reset               engine ``rst_n``                  in    200, distribution register         150   350
scan                ``scan_in``, ``scan_out``         both  400 in ``func``, half the period   150   550
                                                            in ``shift``
=================== ================================= ===== ================================== ===== ==========

The partition files write each budget as a share of the ``clk`` period, so
in ``shift`` every port keeps the same share of 10 ns. The scan ports are
the exception: the top's chains of ``clk`` keep 40% outside in ``func``,
which the specification leaves open, and half the period in ``shift``
(``constraints.rst``, "Top budgets"). ``scan_en`` and
``test_mode`` are held constant in both modes and have no budget.

Clocks and modes
----------------

============== ================= ================== ===================================
clock          ``func``          ``shift``          reaches
============== ================= ================== ===================================
``clk``        1.0 GHz           100 MHz            every partition and the top's
                                                    logic but the ring
``ring_clk``   100 MHz           100 MHz            the ring controller (``u_ring``)
============== ================= ================== ===================================

``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift`` holds both
at 1. The two clocks are asynchronous. The top's clock tree starts at the
``clk`` pin in the top's region and reaches each partition's clock pin
through a buffer chain, and the partitions' own trees are part of its
clock path (``floorplan.rst``, "Clock trees"). Timing is signed off at SS and
FF. The Liberty views also carry TT.

Resets
------

Both resets are asserted low and asynchronously, and each is released
through a two-stage synchronizer in the top. The core reset then passes a
distribution register in the top and a local register in each partition,
and acts as a synchronous reset there. The lane ready and output valid
ports are gated by the synchronizer output from the moment ``rst_n`` falls.

============== ================ ================================= ===================================
reset          minimum length   alone, it                         first accepted transfer after
                                                                  release
============== ================ ================================= ===================================
``rst_n``      16 ``clk``       returns the configuration to 256  a lane beat at rising ``clk``
               cycles           rows and empties every counter,   edge 5, edge 0 being the first
                                queue and pipeline, drops the     after release. It must be beat A0
                                frame in progress, clears the     of row 0 of a new frame.
                                frame count and framing flags,
                                and keeps the ring, the shadow
                                and the captured status
``ring_rst_n`` 4 ``ring_clk``   clears the ring and its update    a shift or update at rising
               cycles           request, and keeps the shadow,    ``ring_clk`` edge 4, edge 1 being
                                the core's configuration and the  the first after release (edge 5
                                frame in progress                 when the synchronizer resolves
                                                                  late). The first update is taken
                                                                  once the core has dropped its
                                                                  acknowledge.
both           both lengths,    both of the above, and a request  both of the above
               ``ring_rst_n``   left high by power-up or by an
               falling before   update cannot reach the
               ``rst_n`` or at  configuration
               most 7 ``clk``
               cycles after it
============== ================ ================================= ===================================

The reset bench (``tests/hmp_reset_tb.sv``) shows the following, with each
reset held for exactly its minimum length at a random phase:

- ``feN_ready`` and ``pd_valid`` are low 1 ps after ``rst_n`` falls and
  while it is low, and no transfer happens before edge 5 after release. A
  beat offered across the release is taken at edge 5.
- After ``rst_n`` alone the next frame runs at 256 rows, and a frame cut
  by the reset is dropped. The frame that follows is complete and exact.
- After ``ring_rst_n`` the ring reads as 0, shifts on the first three
  edges after release are lost, and a frame in progress keeps its rows.
- An update given near either reset takes effect or not as
  ``interface.rst`` ("Clocks and resets") gives. The bench moves a ring
  reset from 13.3 ns before the update edge to 25.2 ns after it, and both
  resets together from 13.3 ns before to 20.3 ns after, expects the outcome
  that the reset table gives at each point, and accepts either only within
  0.2 ns of an edge. A shift on the first edge after ``ring_rst_n`` falls
  is taken, and the ring reads 0 after every point.
- An update of 8 or 16 rows whose request is still high when both resets
  fall is not applied. The bench places the update edge at four ``clk``
  phases between 0.2 and 0.7 ns and lets ``rst_n`` fall at three offsets
  after it, at least 0.2 ns before the next ``clk`` edge, so that the
  core's reset takes hold ahead of its copy. ``ring_rst_n`` falls 0.5 ns
  later, and both are held for their minimum lengths. At each of the 12
  points the next frame runs past 16 rows and the ring reads 0 (run
  ``powerup``). The run stops as a bench timing fault when no point has the
  second ``ring_clk`` edge after the fall later than ``clk`` edge 2 after
  release.
- A held ``pd_eof`` beat is let go for the edge before the capture edge C of
  an update, with ``rst_n`` falling in the cycle that ends at edge C-2,
  C-1, C or C+1. The status read after the reset counts the beat exactly
  when it was accepted before C (run ``eof_reset``).
- ``depth_out`` equals ``depth_in`` of two cycles before on every edge,
  across every reset.
- ``ring_rst_n`` asserted in any ``clk`` cycle
  from a clearing capture to the status load, or after the load before the
  flags are shifted out, leaves the ring at 0 and the cleared flag lost,
  and the same update without a ring reset reads the flag and clears it
  (run ``clear_ring``).

The four-state reset simulation (``scripts/xprop_reset.sh``) starts from an
unknown state, holds both resets for their minimum lengths and finds no
unknown value on any control output afterward. The four-state reset window
runs (``make ci-reset-window``) let ``ring_rst_n`` fall inside the setup
window of an update edge or of the edge after it, and ``rst_n`` inside
that of the edge that takes a ``pd_eof`` beat, modelled as an unknown at
the synchronizer's output around the edge. Only the reset's retiming
register, the request and the ``pd_eof`` register read an unknown term, and
each is set to either value after the edge. The update is applied whole
in every case, the request is low after the second edge after the fall,
and the frame count stays known and adds the beat as the ``pd_eof``
register resolved. The ``powerup`` window runs deposit the request and
the ring logic's reset register at 1 and a shadow of 8 or 16 rows over the
unknown start, let ``rst_n`` fall at 0.5 ns and ``ring_rst_n`` at 1 ns, and
place the first ``ring_clk`` edge at a phase set by the seed. The
configuration register holds the 256-row code from the release on, and the
next frame runs past 16 rows. Seeds 1 and 5 put the second ``ring_clk``
edge after the fall later than ``clk`` edge 2 after release.

What rests on reading of the RTL (``rtl/hmp_reset.sv``,
``rtl/hmp_ring.sv``, ``rtl/hmp_config.sv``):

- That the minimum lengths suffice at any phase. The bench holds each reset
  for exactly that length and does not try shorter ones.
- That both resets leave the configuration at 256 rows with ``ring_rst_n``
  falling anywhere from before ``rst_n`` to 7 ``clk`` cycles after it. The
  ``powerup`` runs of both benches have it 0.5 ns after ``rst_n`` alone,
  and the window runs deposit only the request, the ring logic's reset
  register and the shadow.
- Which of the two outcomes an update in flight gets when ``rst_n`` comes
  while the ring has seen the core's acknowledge. The request synchronizer
  in the core and the acknowledge synchronizer in the ring are never
  cleared, so an update whose request is still high after release is
  applied again, and one whose request the ring has dropped is lost.
- That a status capture is not repeated for a request that was already
  acknowledged before ``rst_n``.

Passing bus
-----------

``depth_in[287:0]`` leaves as ``depth_out[287:0]`` exactly two ``clk``
cycles later. The bus has no valid, no ready and no reset, and nothing
else in the block reads or drives it. Its two register stages stand at
the west and east ends of the top's region, beside their pins, and the
bus crosses the block between them. Both ports carry the 450 ps budget of
the specification.

Configuration ring
------------------

The ring controller runs on ``ring_clk`` and is the only logic on that
clock. The host shifts a 32-bit word in and out through ``cfg_in`` and
``cfg_out`` and applies it with ``cfg_update`` (``interface.rst``,
"Configuration ring"). Only the update crosses the clocks: a request from
the ring and an acknowledge from the core, each through a two-stage
synchronizer (``hmp_sync``), while the shadow and the captured status are
held stable by the handshake when the other side reads them. The
constraints bound every crossing to 1,000 ps in both directions with
``set_max_delay -ignore_clock_latency`` and set no hold check there. The
chip must keep the two clocks asynchronous and must not group them, since
clock groups would remove that bound.

Ring bit 5, reserved before release 1.4, is ``sof_clear`` (``interface.rst``,
"Configuration ring"). An update with it set clears the four framing flags at its
status capture, after they are captured, so the status read after that
update still shows them. A framing error reported in the capture cycle
keeps its flag and is read at the next update. The host must write bit 5
as 0 in every update that is not meant to clear the flags, and bits 7:6 as
0 always. A host that wrote the reserved bits at random must be changed
before it drives this release, because it would clear flags that it never
read.

A ring reset between a clearing capture and the status load discards that
status, and the flags that the capture cleared are lost. The host should
therefore not assert ``ring_rst_n`` after a clearing update until it has
shifted out that update's status. An update in the ``ring_clk`` cycle in
which ``ring_rst_n`` falls is applied whole or not at all, and the reset
table of ``interface.rst`` ("Clocks and resets") gives which.

Scan
----

There are 24 chains, and none mixes clocks. Every flop except the
synchronizers is a scan flop on a chain. Spare flops are on none while
their clocks are tied. Every chain stage inverts, because the kit's scan
flops have only an inverted output (``floorplan.rst``, "Scan").

============ ==================== ============ ============================= ======================
chains       level                clock        top ports                     partition ports
============ ==================== ============ ============================= ======================
0, 1         ``u_slice0``         ``clk``      bits 0, 1                     bits 0, 1
4, 5         ``u_slice1``         ``clk``      bits 4, 5                     bits 0, 1
8, 9         ``u_slice2``         ``clk``      bits 8, 9                     bits 0, 1
12, 13       ``u_slice3``         ``clk``      bits 12, 13                   bits 0, 1
14 chains    ``u_level``          ``clk``      bits 2, 3, 6, 7, 20, 16 to    bits 0 to 13, in that
                                               19, 10, 11, 14, 15, 22        order
21           top                  ``clk``      bit 21                        none
23           top, ``u_ring``      ``ring_clk`` bit 23                        none
============ ==================== ============ ============================= ======================

The chains of ``clk`` are balanced for test time (``floorplan.rst``,
"Scan"): in release 1.6 a slice's chains hold 1,995 and 1,991 flops, the
level engine's 2,738 to 2,753, the top's chain 21 its 1,913 own flops and
chain 23 the ring's 40. A pattern load therefore takes 2,753 shift cycles, 27.5 us at
100 MHz. Which flops a partition's chain holds may change from release to
release, since the chains are cut along the leaf clusters of each new
tree; the scan ports and pins do not. The
chip's tester shifts every chain in ``shift`` mode, with ``scan_en`` and
``test_mode`` at 1 and both clocks at 100 MHz, and chain 23 on
``ring_clk``. The partitions' chains pass through the top from its ports to
theirs.

Release 1.2 changed which level each chain serves, and with it the
partitions' scan ports (``release.rst``). Every top scan pin kept its
place. The new synthesis made each partition one site narrower and the
level engine one row lower, so the top is 0.378 um narrower (360.342 x
231.12 um) and three groups of its pins moved west by the shifts below. The
other 616 signal pins, every scan pin among them, stand where they stood in
release 1.1. From release 1.2 on, every level's outline and pins are held
at their places (``floorplan.rst``, "Outlines"): release 1.3 hands over
the outlines and pins of release 1.2.

===================================== ========= ==================================
pins                                  shift     place in release 1.2
===================================== ========= ==================================
``depth_out[0:287]``                  -0.378 um east edge, x 360.342 um, y unchanged
``fe2_*`` and ``fe3_*`` (270 pins)    -0.384 um from x 318.928 um (``fe2_data[0]``)
                                                and x 346.668 um (``fe3_data[0]``)
``pd_*`` (276 pins)                   -0.048 um from x 160.476 um (``pd_valid``)
===================================== ========= ==================================

Supply
------

=========== ================= ===================================== =================
level       supply pins       grid                                  joined by
=========== ================= ===================================== =================
partitions  M6 straps         M1, M2 rails, M5 and M6 straps, M5    the top's M7
                              straps over the SRAMs to their M4     straps
                              pins
top         M9 straps         rails, M5 and M6 straps over its own  the chip's grid
                              rows, M7 straps over the die, M8 and
                              M9 mesh
=========== ================= ===================================== =================

The strap widths, pitches and positions of the supply pins of every level
are in ``pins.rst``, "Supply pins". The top's M9 straps are the block's
only supply pins. The chip's grid must join every M9 strap of ``VDD`` and
``VSS``, and should do so along its length, because the current reaches
the partitions only through the top's M8 and M9 mesh and its M7 straps.
The drop figures below are the block's own, so the chip grid's drop comes
on top of them. The limits are
1.0% in each partition and 2.0% at the top, 3% per rail summed
(``specification.rst``, "Power").

=========================== ====== ============= ======================================
drop, worst per rail        limit  measured      run
=========================== ====== ============= ======================================
``hmp_slice``               1.0%   0.30%         ``signoff run`` (ir), release 1.6
``hmp_level_engine``        1.0%   0.50%         ``signoff run`` (ir), release 1.6
``hmp_top``                 2.0%   1.82%         ``signoff run`` (ir), release 1.6
summed, top and partition   3%     2.12%         ``scripts/ir_sum.py``, release 1.6
=========================== ====== ============= ======================================

The figures are from the recorded sign-off runs of release 1.6
(``release.rst``, "Release 1.6"). The summed figure is at
``u_slice3`` on ``VDD``.

Estimates
---------

The following figures are estimates, because they rest on a typical-only
view or on an abstract.

- ``fakeram_256x64`` has a typical timing view only. Every path through an
  SRAM is timed at SS and FF with that view and a 10% derate, in the
  partitions' own runs, in their Liberty views and in every top-level
  figure that uses those views.
- The top is timed with the partitions' Liberty views, so paths inside a
  partition are not part of the top's slack.
- The views model the ports only. They leave out the exceptions that
  name a ``-through`` or ``-to`` point, which at the top are the clock
  crossing bounds, so those crossings are timed only in the top's own
  runs.
- The top is routed against the partitions' LEF, which blocks every layer
  they use but for the bands in front of their pins and the layers left
  open to the top.
- The top's drop analysis counts each partition with the power of its own
  run (27.71 mW for a slice, 22.52 mW for the level engine), spread over
  its supply pins, not with its own current map.
- The flat timing (``make flat-timing``) uses the routed netlists and
  parasitics of every level and does not rest on the views, but it shares
  the SRAM estimate.

Open items
----------

The items of ``signoff/pending`` that name a sign-off check, at release
1.5:

============================================ ===========================================================
item                                         state
============================================ ===========================================================
``hmp_top:mutants:all``                      83.3% against 85%: 25 of 30 caught; two survivors proven
                                             unreachable from the top's ports, three undecided
============================================ ===========================================================

The top's release run fails on this item. The slice and the level engine
meet the release bars with their own benches (93.3% and 86.7%).

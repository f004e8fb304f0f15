Floorplan
=========

The block is a 2x2 array of slices with the level engine in the south gap,
the top's request and return logic in the north gap and a horizontal
channel between the rows. The slice is placed R0 at the north-west and
south-west and MY at the east, so in its own frame the inner edge is east.
Both partitions route on M2 to M6. The top routes its signals on M2 to M7,
and only M7 crosses a partition. M8 and M9 carry the top's supply mesh.

Slice
-----

The data flow sets the layout. Lane beats enter at the east end of the north
edge, pass the alignment crossbar and the pair adder in the west part, and
reach the two banks, which stand along the east edge. The bank ports, the
clock, reset and scan ports sit at the north end of the east edge, above the
banks, where the bank inlet and return registers are placed.

Each bank is two ``fakeram_256x64`` (16.72 x 42 um) side by side. The four
macros form two columns at the south end of the east edge, bank 0 in the
south row and bank 1 above it. The west column is mirrored (MY) and the
east column is not (R0), so the signal pins of both face the 20 um channel
between them, where the read-add-write units are placed. The east column is
flush with the core edge. M5 and M6 cross the macros, which block M1 to M4.

========================== ============================================
quantity                   value
========================== ============================================
macro stack                2 x 42 um = 84 um
halo around each macro     2 um, no rows inside it
channel between columns    20 um
room above the stack       18 um (320 east pins at one M4 track each)
least core height          84 + 2 + 18 = 104 um
utilization at floorplan   52%, cells and macros over the core
core width                 from the area at that height
========================== ============================================

The core height is the larger of the macro stack with its room and the
height that an aspect of 1.3:1 gives for the area. The width then follows
from the synthesized area at 52%.

========================= ================== ===================
pins                      edge               layer
========================= ================== ===================
``fe_*``                  north, east 45%    M5
bank, status, control,    east, above the    M4
clock, reset, scan        macros
========================= ================== ===================

Level engine
------------

The level engine stands in the south gap between the south slices and has
their core height. Its width follows from its synthesized area at 58%. The
``pd_*`` pins are on the south edge, the request, return and hold pins and
the clock on the north edge. The north edge carries about 910 pins, so they
use M3 and M5.

Top
---

The top places the partitions from their abstracts and fills the space
between them with its own logic. Every position is computed from the
abstracts' sizes and the top netlist by ``flow/top_floorplan.tcl``, so the
outline follows the partitions when they change.

============ =================== ============ ==============================
instance     place               orientation  pins toward the top's logic
============ =================== ============ ==============================
``u_slice0`` north row, west     R0           east edge, north end
``u_slice1`` south row, west     R0           east edge, north end
``u_slice2`` south row, east     MY           west edge, north end
``u_slice3`` north row, east     MY           west edge, north end
``u_level``  south row, middle   R0           north edge
============ =================== ============ ==============================

Every slice then has its lane pins at the inner end of its north edge and
its bank ports at the north end of its inner edge. The south row is a slice,
a channel, the level engine, a channel and a slice. The north row has the
same width and holds a strip, a slice, the north gap, a slice and a strip.
A horizontal channel separates the rows, and a band of rows along the south
edge takes the gates and buffers of the ``pd_*`` pins.

The top's own logic is fenced by region. Registers are assigned by their
instance name and the logic between them by the region that most of its
neighbours on signal nets have. Cells that repair adds join the fence they
stand in, and the others stay in the channels.

=============== ====================================================== ==========
region          contents                                               limit
=============== ====================================================== ==========
north gap       ``u_request_xbar``, ``u_return_regs``, ``u_config``,   none
                ``u_reset``
west strip      ``u_depth_west``, ``u_ring``                           12 um
east strip      ``u_depth_east``                                       12 um
south channels  repair buffers                                         12 um
middle channel  passing bus, lanes 1 and 2, repair buffers             12 um,
                                                                       23.2 um
                                                                       built
=============== ====================================================== ==========

The strip and channel widths count from the die edge or between partition
edges. The north gap is the south row's middle (level engine and both south
channels) less the two strips. The strips are narrower than their limit, so
that the north gap reaches 4.32 um over each south channel
(``channel_overlap``). The bank ports of the south slices then run straight
north into the gap and do not turn along the middle channel, where the
passing bus and the lanes already take most of the horizontal tracks. Partitions are placed with ``place_macro``,
which moves them onto the routing tracks, so the outline keeps two rows and
two sites of room for that move.

=============================== ============== ===============================
pins                            edge           place
=============================== ============== ===============================
``fe0_*``                       north          over the lane pins of u_slice0
``fe3_*``                       north          over the lane pins of u_slice3
``fe1_*``, ``fe2_*``            north          over the north gap, west and
                                               east of the middle
``clk``, ``rst_n``,             north          middle of the north gap
``scan_en``, ``test_mode``,
chains 21 and 23
chains 0 to 7 and 20,           north          ends of the north gap, beside
8 to 15 and 22                                 the slices and strips that
                                               hold them
chains 16 to 19                 north          over the scan pins of
                                               u_level, 5 um either side
``pd_*``                        south          under the pins of u_level
``depth_in``                    west           north row
``ring_clk``, ``ring_rst_n``,   west           lowest 6 um of the north row
``cfg_*``
``depth_out``                   east           north row
=============================== ============== ===============================

Pins on the north and south edges use M5 and M7, those on the west and east
edges M4 and M6.

The middle channel is built 23.2 um tall, twice the plain channel limit.
At 11.6 um the routed top was left with 84,776 violations, most of them
shorts on M6 along the channel: 288 bus bits and the lane 1 and 2 jogs run
there side by side, and M6 has 181 tracks in 11.6 um while only M7 crosses
the level engine. At 23.2 um the top routes clean. The channel is an open
item against the 12 um limit.

The long nets of the middle channel have their layers assigned
(``net_layers``) before placement, and again before global routing, so that
the buffers added by repair keep them. The passing bus and lanes 1 and 2
take M4 to M7. After the clock tree the bus loses the repeaters of the
placement, which stood out of order along the channel so that one bit ran
about twice its length, and repair buffers it again (``rebuffered_nets``). The nets are found
from the registers or ports at either end through the buffers and inverters
between them.

Abstracts
---------

Each partition's layout view and timing views are written from its routed
database and its extracted parasitics into ``build/abstract/LEVEL/``,
together with the routed netlist, the parasitics and the constraints as
the hand-off. The LEF blocks every layer that the partition uses, M1 to M6,
and keeps the signal pins and the M6 supply pins. On each pin layer the
obstruction stops 0.6 um short of the edge along the span of the pins on
that edge, 0.5 um beyond the outer pins (``pin_access_depth`` and
``pin_access_margin``), so the top's router reaches the pins. The Liberty
views are written in two sessions with one corner each
(``LEVEL_slow.lib`` and ``LEVEL_fast.lib``), because a session with both
corners gives the fast view the slow clock-to-output. The port drivers of
the constraints are left out while the views are written, since the timing
model would add the clock port's driver to every arc. A partition whose
flow sets ``open_layers`` leaves those layers to the top when only its
supply straps use them.

Clock trees
-----------

In each partition the tree is built with the SRAMs off the clock net, so
that they do not get a macro tree of their own ahead of their registers.
Each SRAM then joins the net above the nearest leaf buffer of its own
branch (the free clock or its clock gate), which clocks it slightly before
the registers that feed it. The scan chains are then stitched anew by leaf
(``flow/scan_order.tcl``), so that neighbours on a chain share a leaf
buffer and their hold check sees no on-chip variation of the tree above it.
In the level engine this cut the hold buffers from 32,656 to about 6,300.
Port registers more than 30 ps later than the mean arrival get a light
buffer of their own, fed from the net up their branch that brings them
nearest the mean, because the free branch of the tree is deeper than the
gated ones.

At the top the partitions' trees are part of the clock path: the level
engine's view states 432 ps of insertion at SS and the slice's 358 ps. A
tree builder that balances the top's registers against them makes up the
time with long wires, which scale far less than cells between corners, and
the first top tree left hold misses of up to 200 ps at FF. The top's clock
therefore runs through buffer chains (``flow/clock_balance.tcl``): one from
the ``clk`` pin to each partition's clock pin, its cells spread along the
north gap and the channels, and one to the middle of each fence, below
which the tree builder makes a small tree. The chains are trimmed by whole
buffers until each partition's registers and each fence's registers arrive
with the level engine's, counting the fast corner's miss at half weight.

Power grid
----------

Each partition has M1 and M2 rails along the rows, M5 straps (0.12 um) and
M6 straps (0.288 um) at a pitch of 5.4 um, and its supply pins on M6. The
SRAM supply pins are M4 bars across each macro. A macro grid draws M5 straps
over every macro at 2.7 um and joins them to the M4 bars and to the M6
straps.

The top has the same rails and M5 and M6 straps where its own rows are, and
over the whole die M7 straps (0.544 um at 10.8 um), an M8 and M9 mesh
(1.6 um at 21.6 um) and its supply pins on M9. A macro grid over the
partitions only adds the vias from their M6 supply pins to the M7 straps.
The vias from M6 to M7 take a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because the default arrays break the cut spacing there.

Scan
----

Every flop except the synchronizers (``hmp_sync``) is replaced by its scan
twin after the floorplan. ASAP7's ``SDFH`` cells have only ``QN``, as the
``DFFHQN`` cells that synthesis uses, so the replacement keeps the polarity
and every chain stage inverts. After a first global placement the flops of
each clock are split by position into strips of equal count from west to
east, one for each of that clock's chains, and each strip is stitched as a
snake from south to north, ``scan_in[i]`` to ``scan_out[i]``. At the top,
chains 20, 21 and 22 take the flops of the west strip, the north gap and
the east strip (``chain_regions``), so no chain crosses a slice. They are
not balanced (288, 1,327 and 288 flops). No chain
mixes clocks, so none needs a lockup latch. Repair builds the buffer tree of
``scan_en``.

============ ======================== =====================================
level        chains                   flops
============ ======================== =====================================
partition    0 to 3 on ``clk``        all but the synchronizers
top          20 to 22 on ``clk``      the top's own, without ``u_ring``
top          23 on ``ring_clk``       ``u_ring`` without its synchronizers
============ ======================== =====================================

The partitions' chains pass through the top from its ``scan_in`` and
``scan_out`` ports to theirs (slice ``s`` chains ``4s`` to ``4s+3``, level
engine 16 to 19).

Measured sizes
--------------

These figures are sign-off's, from the routed layouts of commit
``520ca85`` (``runs/signoff/``).

==================== ================ ================ =========== ============ ===========
level                die              core             die area    utilization  cells
==================== ================ ================ =========== ============ ===========
``hmp_slice``        84.5 x 105.3 um  83.4 x 104.2 um  8,893 um2   61.7%        15,500
``hmp_level_engine`` 280.0 x 105.3 um 278.9 x 104.2 um 29,483 um2  77.1%        114,305
``hmp_top``          474.6 x 238.7 um 472.4 x 236.5 um 113,270 um2 60.3%        18,870
==================== ================ ================ =========== ============ ===========

Utilization counts standard cells and macros over the core. The top's cells
are its own, the partitions counted as macros.

The figures below are from the placed layouts before the clock trees, and
record how the channels were set.

Before the channel rework the top missed by 46.4 ps (total -201.9 ps over
13 endpoints). Ten were east stages of the passing bus, whose 430 um path
was estimated at the default wire values and took 22 buffers. The others
were chains at their ports (``scan_out[19]`` -40.8 ps,
``u_level/scan_in[2]`` -29.9 ps, ``scan_out[22]`` -5.2 ps). With the bus on
M6 the estimate uses that layer's resistance and repair needs far fewer
buffers, and with the chain ports moved the top meets timing.

=================== ======================== ========================
top figure          before                   after
=================== ======================== ========================
south channels      8.0 and 8.2 um           11.6 and 11.8 um
middle channel      10.8 um                  11.6 um
west, east strip    11.9 um                  7.4 and 7.5 um
north gap           262.8 um                 291.4 um
die                 455.5 x 226.3 um         475.2 x 227.1 um
outline             2.01:1                   2.09:1
placed WNS, TNS     -46.4 ps, -201.9 ps      +44.1 ps, 0
gcell edges short   2,954                    269
worst crossing      361%                     under 200%
=================== ======================== ========================

Part of the die growth comes from the level engine, which was 12 um wider
in the later run. The north gap logic stays at 654 um2, 13.8 um wide at
45%.

The global route overflowed at the channel crossings for three reasons. The
bank ports of each south slice left their channel into the middle channel
and turned along it to reach the north gap, across the passing bus and the
lane jog. A top chain snaked between a strip and the north gap, so each
of its rows crossed a north slice. And the lanes and the bus shared the
same layers. The gap now reaches over the south channels, the chains keep
to their region and the layers are assigned. Cutting the abstracts'
obstruction back in front of the pins removed a few percent more.

The remaining 269 edges are mostly on M6 at the west end of the middle
channel and in the west strip, where the 288 bus bits turn from the strip
into the channel. The strip is 6.3 um wide, so M7 alone cannot take the
bus down it. The crossings themselves no longer show up. The count moves
a lot with small changes: runs with other versions of the level engine and
with the settings tried on the way gave from 49 to about 1,400 edges, and
two global routes of one placement gave 97 and 269. The
pictures ``congestion.png`` and ``congestion_west.png`` in
``build/hmp_top/pictures/`` show the markers.

Outline
-------

The height of the top is fixed by the partitions. Both rows are as tall as
the slice (105.3 um), which holds two SRAMs stacked with their halo and the
room for the east pins. With the middle channel, the south band and the
margins the die is 226.3 um tall.

The width is the south row: two slices, the level engine and two channels
of 11.7 um. The north gap is then the level engine plus 23.4 um less the two
strips, which are set by the overlap of the gap over the channels.

=============================== ============ ============ ============
level engine                    width        die          aspect
=============================== ============ ============ ============
77,882 cells (first RTL)        252.6 um     440.0 um     1.94:1
80,752 cells                    268.1 um     455.5 um     2.01:1
87,044 cells (measured)         280.6 um     475.2 um     2.09:1
about 30,000 cells (expected)   about 98 um  about 285 um 1.26:1
=============================== ============ ============ ============

The expected width scales the measured cell area (15,203 um2 for 77,882
cells) to 30,000 cells at 58% in the fixed core height of 104.2 um.

Neither reaches 1.5:1. With the smaller level engine a width of 340 um is
needed at this height, so each slice would be about 111 um wide, a core
utilization of about 40% instead of 52%. A slice with its four SRAMs in one
row (at least 62 um tall) is about 140 um wide at 52%, which gives about
2.8:1 and overshoots. The slice outline is kept until the level engine has
settled, and the ratio is open.

The north gap holds 646 um2 of logic, 13.7 um of width at 45%, and is far
wider than that in every case (263 um now, about 85 um with the smaller
level engine). The strip limit, not the logic, sets its width, so most of
it is empty rows. Wider strips would narrow it but break the 12 um limit.

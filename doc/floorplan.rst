Floorplan
=========

The block is placed as four slices at the corners of the die, with the level
engine and the top's own logic in the middle column between the two slice
columns. The level engine takes the column from the south band up to the
top's region, and the top's crossbar, return registers, configuration, reset,
ring controller and both passing-bus stages take the north end of the column,
beside the bank ports of the north slices. The slice is placed R0 at the
north-west and south-west and MY at the east, so in its own frame the inner
edge is east. Both partitions route on M2 to M6. The top routes its signals
on M2 to M7, M6 over the slices where they leave it open and M7 over every
partition. M8 and M9 carry the top's supply mesh.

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

The level engine fills the middle column. Its width is set by the column and
its height by its area: the synthesized cells (16,859 um2) at 58% need a core
of 29,066 um2, which at 159.3 um (2,950 sites) is 182.5 um (676 rows) tall.
With 0.54 um margins the die is 160.38 x 183.6 um, 29,446 um2, under the
30,500 um2 goal. The request, return and hold pins, the clock, reset and
scan pins are on the north edge, facing the top's region, and the ``pd_*``
pins on the south edge, facing the south band. The north edge carries about
910 pins over 98% of its 160 um, on M3 and M5 (48.6 tracks per um
together), so they take about 12% of the tracks. Placement then runs the data from
the request and return pins at the north edge through the merge stages to
the formatter and the ``pd_*`` pins at the south edge. The engine has no
macros, so nothing else constrains its placement.

Top
---

The top places the partitions from their abstracts and its own logic in the
region above the level engine. Every position is computed from the
abstracts' sizes and the top netlist by ``flow/top_floorplan.tcl``, so the
outline follows the partitions when they change.

============ =================== ============ ==============================
instance     place               orientation  pins toward the top's logic
============ =================== ============ ==============================
``u_slice0`` north-west corner   R0           east edge, north end
``u_slice1`` south-west corner   R0           east edge, north end
``u_slice2`` south-east corner   MY           west edge, north end
``u_slice3`` north-east corner   MY           west edge, north end
``u_level``  middle column,      R0           north edge
             south end
============ =================== ============ ==============================

Every slice then has its lane pins at the inner end of its north edge and
its bank ports at the north end of its inner edge. The bank ports of the
north slices face the top's region across the vertical channel. Those of the
south slices run north in the vertical channels, beside the level engine, to
the region's west and east sides.

The sizes follow from the partitions' measured outlines and the wires that
each channel carries. A plain channel, band included, is at most 12 um.

=============================== ============================================
quantity                        value and reason
=============================== ============================================
slice                           84.456 x 105.3 um, measured
level engine                    160.38 x 183.6 um, measured
vertical channels               11.34 um: 315 M3, 236 M5 and 177 M7 tracks,
                                of which a south slice's 310 bank, status
                                and scan wires take 43%
middle channel (between rows)   11.34 um: lanes 1 and 2 drop into it to the
                                south slices' lane pins
bands along the die edges       4.32 um from the die edge: 1.08 um margin,
                                2.16 um of rows for the port buffers and the
                                1.08 um halo of the partitions
top's region                    160.38 x 37.8 um: the column above the level
                                engine and its halo, up to the north band
die                             2 x (4.32 + 84.456 + 11.34) + 160.38 + 0.108
                                = 360.72 um wide, 2 x (4.32 + 105.3) + 11.34
                                + 0.54 = 231.12 um tall
outline                         83,370 um2 (goal 86,000), 1.561:1 (goal 1.4
                                to 1.6)
=============================== ============================================

The extra two sites and two rows are room for ``place_macro``, which moves
the partitions onto the routing tracks. The region's height is set by the
wires that enter its west and east sides: on each side the 288 bus bits and
two slices' 310 bank-port wires, 908 in all. M4 and M6 give 36 horizontal
tracks per um, so 37.8 um holds them at two thirds of the tracks, the rest
being left to the region's own wiring and the M6 straps. Its logic (about
870 um2) would fit in a fifth of it.

The top's own logic is fenced by region. Registers are assigned by their
instance name and the logic between them by the region that most of its
neighbours on signal nets have. Cells that repair adds join the fence they
stand in, and the others stay in the channels and bands.

=============== ====================================================== ==========
region          contents                                               size
=============== ====================================================== ==========
west end        ``u_depth_west``, ``u_ring``                           10.8 um
centre          ``u_request_xbar``, ``u_return_regs``, ``u_config``,   138.8 um
                ``u_reset``
east end        ``u_depth_east``                                       10.8 um
=============== ====================================================== ==========

The ends are 10.8 um wide (``end_least_width``), about twice what their
logic needs at 45%, so that each bus stage has rows beside the side where
its wires enter. The cells that drive a ``pd_*`` or ``fe*_ready`` port
buffer stay out of the fences (``free_ports``), so the ``pd_valid`` reset gate is placed at the
south edge beside the level engine's pin, and the reset value reaches it
over about 190 um from the region with a whole cycle.

=============================== ============== ===============================
pins                            edge           place
=============================== ============== ===============================
``fe0_*``                       north          over the lane pins of u_slice0
``fe3_*``                       north          over the lane pins of u_slice3
``fe1_*``                       north          a 30 um span ending 2 um west
                                               of the lane 0 pins, over
                                               u_slice0
``fe2_*``                       north          a 30 um span starting 2 um east
                                               of the lane 3 pins, over
                                               u_slice3
chains 0 to 7, 20 and 23        north          west third of the region
``clk``, ``rst_n``,             north          middle third of the region
``scan_en``, ``test_mode``,
chains 16 to 19 and 21
chains 8 to 15 and 22           north          east third of the region
``pd_*``                        south          under the pins of u_level
``ring_clk``, ``ring_rst_n``,   west           lowest 6 um of the region
``cfg_*``
``depth_in``                    west           the rest of the region's height
``depth_out``                   east           the region's height
=============================== ============== ===============================

Pins on the north and south edges use M5 and M7, those on the west and east
edges M4 and M6. Lanes 1 and 2 run south on M7 over the north slices and
drop into the middle channel at the south slices' lane pins, so they stay
out of the vertical channels. The passing bus crosses the north slices on
M6, which the slices leave to the top but for their supply straps and clock
wires (288 of about 470 free tracks over the region's height).

Every port but ``clk`` and ``ring_clk`` has a ``BUFx4`` in the band along
its edge, lanes 1 and 2 a ``BUFx6f`` because they cross 108 um of a north
slice where no repeater can stand (``flow/port_buffers.tcl``). The floorplan puts each one on the free
sites of the band rows nearest its pin, fixed and kept from resizing, so
that no later step moves it over a partition or onto its neighbours. The
scan ports and ``scan_en`` get theirs once the chains are stitched
(``flow/top_scan.tcl``), and chain reordering after the tree keeps them at
the chain ends. The clock ports feed the clock chains' first buffers.

The partitions' views open each pin layer 0.6 um deep in front of the
pins, so that the top's router reaches them, and their own wires behind the
pins are hidden there. Routes of the bus and the lanes that ran into the
slices' north-edge bands touched those wires, which the top's LVS found as
shorts between top nets. The top therefore blocks M5 in each slice's
north-edge band behind the pins (``guarded_partitions``), keeping 0.2 um at
the edge for the pins (0.084 um deep) and the vias onto them. With 0.1 um
kept, the lanes' vias onto the south slices' pins left 1,384 router faults.

The scan and test enables reach every scan flop and clock gate of the
fences and a pin of each partition. Repair's own tree for them placed its
buffers in the channels, up to 100 um from the flops they drove, so the
scan stage builds a fixed tree (``flow/top_scan.tcl``): from the port
buffer a buffer in each vertical channel for that side's end fence and
slices, one at the centre fence for it and the level engine, branch buffers
over groups of 12 leaf buffers in each fence, and leaf buffers over runs of
24 flops.

The long nets have their layers assigned (``net_layers``) before placement,
and again before global routing, so that the buffers added by repair keep
them: the bus from its pins to the west stage, between the stages and to
its pins, and lanes 1 and 2, on M4 to M7. After the clock tree the bus
between the stages loses the repeaters of the placement and repair buffers
it again (``rebuffered_nets``).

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

At the top the partitions' trees are part of the clock path. A tree
builder that balances the top's registers against them makes up the time
with long wires, which scale far less than cells between corners, and the
first top tree left hold misses of up to 200 ps at FF. The top's clock
therefore runs through buffer chains (``flow/clock_balance.tcl``): one from
the ``clk`` pin to each partition's clock pin, its cells spread along the
north band and down the channel beside the partition, and one to the middle
of each fence, below which the tree builder makes a small tree. A slice's
clock pin loads 35 fF, so each partition chain ends in a ``BUFx12f``. Each
partition counts with the mean clock arrival at its registers, which its
abstract writes beside its timing views (``LEVEL_CORNER.clock``), because
the views give only the earliest and latest registers and the level
engine's spread 276 ps. The chains are trimmed by whole buffers until each
partition's registers and each fence's registers arrive together, counting
the fast corner's miss at half weight.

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
chains 20, 21 and 22 take the flops of the west end, the centre and the east
end of the top's region (``chain_regions``). They are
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

These figures are sign-off's, from the routed layouts of the runs recorded
in ``runs/signoff.csv`` (the top at commit ``839e2af``).

==================== ================= ================= =========== ============ ===========
level                die               core              die area    utilization  placed cells
==================== ================= ================= =========== ============ ===========
``hmp_slice``        84.46 x 105.3 um  83.38 x 104.22 um 8,893 um2   61.7%        15,500
``hmp_level_engine`` 160.38 x 183.6 um 159.3 x 182.52 um 29,446 um2  78.7%        118,900
``hmp_top``          360.72 x 231.12 um 358.56 x 228.96 um 83,370 um2 81.6%       13,590
==================== ================= ================= =========== ============ ===========

Utilization counts standard cells and macros over the core. The top's cells
are its own, with the partitions counted as macros. The channels and bands
of the routed top measure 11.30 and 11.51 um (vertical channels), 11.34 um
(between the slice rows) and 4.30 to 4.86 um (bands), and its outline is
1.561:1 (``make check-layout-hmp_top``).


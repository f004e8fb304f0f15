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

The data flow sets the layout. Lane beats enter at the west end of the north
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
room above the stack       18 um (315 east pins at one M4 track each)
least core height          84 + 2 + 18 = 104 um
utilization at floorplan   52%, cells and macros over the core
core width                 from the area at that height
========================== ============================================

The core height is the larger of the macro stack with its room and the
height that an aspect of 1.3:1 gives for the area. The width then follows
from the synthesized area at 52%. These rules set the outline of release
1.2, which later releases keep (`Outlines`_).

The lane pins are on the north edge, and the bank, status, clock, reset and
scan pins at the north end of the east edge, above the macros. Their order
is given under `Pin plan`_.

Level engine
------------

The level engine fills the middle column. Its width is set by the column and
its height by its area: the synthesized cells of release 1.2 (16,807 um2) at
58% need a core of 28,978 um2, which at 159.03 um (2,945 sites) is 182.25 um
(675 rows) tall. With 0.54 um margins the die is 160.11 x 183.33 um, 29,353
um2, under the 30,500 um2 goal. This outline is held from then on. The request, return and hold pins, the clock, reset and
scan pins are on the north edge, facing the top's region, and the ``pd_*``
pins on the south edge, facing the south band. The north edge carries 940
pins on M5 at three tracks (0.144 um), over 155 um of its 160 um, so they
take a third of the M5 tracks at the edge. Placement then runs the data from
the request and return pins at the north edge through the merge stages to
the formatter and the ``pd_*`` pins at the south edge. The engine has no
macros, so nothing else constrains its placement.

Top
---

The top places the partitions from their abstracts and its own logic in the
region above the level engine. Every position is computed by
``flow/top_floorplan.tcl`` from the held die, the abstracts' sizes and the
top netlist. The die is the release 1.2 figure derived below, and the
floorplan stage fails when an abstract no longer has the size of its
partition's held outline, because the channels and bands rest on it.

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

Every slice then has its lane pins at the outer end of its north edge and
its bank ports at the north end of its inner edge. The bank ports of the
north slices face the top's region across the vertical channel. Those of the
south slices run north in the vertical channels, beside the level engine, to
the region's west and east sides.

The sizes follow from the partitions' measured outlines and the wires that
each channel carries. A plain channel, band included, is at most 12 um.

=============================== ============================================
quantity                        value and reason
=============================== ============================================
slice                           84.402 x 105.3 um, measured
level engine                    160.11 x 183.33 um, measured
vertical channels               11.34 um: 315 M3, 236 M5 and 177 M7 tracks,
                                of which a south slice's 310 bank, status
                                and scan wires take 43%
middle channel (between rows)   11.34 um: lanes 1 and 2 drop into it to the
                                south slices' lane pins
bands along the die edges       4.32 um from the die edge: 1.08 um margin,
                                2.16 um of rows for the port buffers and the
                                1.08 um halo of the partitions
top's region                    160.11 x 38.07 um: the column above the level
                                engine and its halo, up to the north band
die                             2 x (4.32 + 84.402 + 11.34) + 160.11 + 0.108
                                = 360.34 um wide, 2 x (4.32 + 105.3) + 11.34
                                + 0.54 = 231.12 um tall
outline                         83,282 um2 (goal 86,000), 1.559:1 (goal 1.4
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

The top's pins are given under `Pin plan`_. Lanes 1 and 2 run south on M7
over the north slices and turn to the south slices' lane pins in the
horizontal channels, so they stay out of the vertical channels. The passing
bus crosses the north slices on M6, which the slices leave to the top but for
their supply straps and clock wires.

Every port but ``clk`` and ``ring_clk`` has a ``BUFx4`` in the band along
its edge, lanes 1 and 2 a ``BUFx12f`` because they cross 108 um of a north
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

Pin plan
--------

Every pin of every level has a fixed place, which the level's plan gives
and the floorplan stage sets (``flow/pin_plan.tcl``): ``flow/hmp_slice.pins.tcl``,
``flow/hmp_level_engine.pins.tcl`` and ``flow/hmp_top.pins.tcl``. A row of
a plan names an edge, a layer, the centre of its first pin and a pitch, and
its ports in order. The first centre is a distance along the edge or the
centre of a partition pin, so the top's pins follow the partitions' plans.
Each bus is in index order. The valid, ready and other control signals of
an interface stand in front of its lowest data bit. Along the north and
south edges the order runs from the west, along the east and west edges
from the south, and a negative pitch turns a row round. Every pin sits on a
track of its layer, and the check of the floorplan and of the routed layout
compares every pin's edge, layer and centre with the plan, and its box with
the held outline (`Outlines`_). It fails on a slice with two lane bits
swapped (``make check-pins-negative``).

Slice
~~~~~

=================================== ====== ====== ======== ===============
ports, in order                     edge   layer  pitch    from
=================================== ====== ====== ======== ===============
``fe_valid``, ``fe_ready``,         north  M5     0.192 um x 8.028 um
``fe_sof``, ``fe_offset[0:3]``,
``fe_data[0:127]``
``sreq_valid``, ``sreq_bank``,      east   M4     0.048 um y 87.132 um
``sreq_op``, ``sreq_addr``,
``sreq_tag``, ``sreq_data``
``sret_valid``, ``sret_xbar``,      east   M4     0.048 um y 94.476 um
``sret_bank``, ``sret_op``,
``sret_addr``, ``sret_tag``,
``sret_data``
``clk``, ``rst_n``, ``hold``,       east   M4     0.048 um y 101.820 um
``ctl_rows[0:4]``, ``stat_frame``,
``stat_sof_err``, ``scan_en``,
``test_mode``, ``scan_in[0:1]``,
``scan_out[0:1]``
=================================== ====== ====== ======== ===============

The east edge above the macros has 356 M4 tracks for its 315 pins, so those
pins take every track. The lane takes four M5 tracks a pin at the west end of
the north edge. The top's lanes drop straight onto these pins, and the top
puts a port buffer and hold buffers for each bit in the north band above
them: at two tracks a pin, with lanes 0 and 1 side by side over 40 um, the
band overflowed and the routed-layout repair left 649 router faults.

Level engine
~~~~~~~~~~~~

=================================== ====== ====== ======== ===============
ports, in order                     edge   layer  pitch    from
=================================== ====== ====== ======== ===============
chains 0 to 4 (``scan_in[c]``       north  M5     0.144 um x 2.628 um
beside ``scan_out[c]``)
``lret0_*`` (valid, xbar, bank,     north  M5     0.144 um x 11.412 um
op, addr, tag, data)
``lret1_*``                         north  M5     0.144 um x 34.020 um
``clk``, ``rst_n``, ``scan_en``,    north  M5     0.144 um x 56.628 um
``test_mode``, chains 5 to 8,
``lhold[0:3]``
``lreq0_*`` and ``lreq1_*``, bit    north  M5     0.144 um x 59.940 um
by bit (valid, ready, bank, op,
addr, tag, data)
``lret2_*``                         north  M5     0.144 um x 104.724 um
``lret3_*``                         north  M5     0.144 um x 127.332 um
chains 9 to 13                      north  M5     0.144 um x 156.036 um
``pd_valid``, ``pd_ready``,         south  M5     0.144 um x 60.396 um
``pd_last``, ``pd_eof``,
``pd_level[0:1]``, ``pd_x[0:6]``,
``pd_y[0:6]``, ``pd_data[0:255]``
=================================== ====== ====== ======== ===============

The two request ports alternate bit by bit (``lreq0_data[i]`` beside
``lreq1_data[i]``), because the top's crossbar takes both into bit i of
every slice's request. Each return port is a whole bus, since it feeds its
own input register in the engine and its own return registers at the top.
The returns of the west slices (ports 0 and 1) are at the west end, where
their wires enter the top's region from the west channel, and those of the
east slices at the east end. The 14 chains stand in three groups, below the top's
scan pins that feed them: chains 0 to 4 at the west end, 5 to 8 with the
control pins and 9 to 13 at the east end.

Top
~~~

=================================== ====== ====== ========= ========================
ports, in order                     edge   layer  pitch     from
=================================== ====== ====== ========= ========================
``fe0_*`` (valid, ready, sof,       north  M5     0.192 um  above ``u_slice0``'s
offset, data)                                               ``fe_valid``
``fe1_*``                           north  M7     0.192 um  2 um east of
                                                            ``u_slice0``'s
                                                            ``fe_data[127]``
``fe2_*``                           north  M7     -0.192 um 2 um west of
                                                            ``u_slice3``'s
                                                            ``fe_data[127]``
``fe3_*``                           north  M5     -0.192 um above ``u_slice3``'s
                                                            ``fe_valid``
chains 0 to 7, 20, 23               north  M5     0.192 um  x 102.0 um
(``scan_in[c]`` beside
``scan_out[c]``)
``clk``, ``rst_n``, ``scan_en``,    north  M5     0.192 um  x 178.0 um
``test_mode``, chains 16 to 19, 21
chains 8 to 15, 22                  north  M5     0.192 um  x 255.0 um
``pd_*``, as the level engine       south  M5     0.144 um  below ``u_level``'s
                                                            ``pd_valid``
``ring_clk``, ``ring_rst_n``,       west   M6     0.128 um  y 188.0 um
``cfg_in``, ``cfg_shift``,
``cfg_update``, ``cfg_out``
``depth_in[0:287]``                 west   M6     0.128 um  y 189.584 um
``depth_out[0:287]``                east   M6     0.128 um  y 189.584 um
=================================== ====== ====== ========= ========================

The lanes follow from west to east, lane 0 first. Lanes 0 and 3 stand
straight above their slices' pins, at the same pitch, so their wires cross
the north band without a turn. Lanes 1 and 2 stand 2 um beside them, over the
same north slices, on M7, which the slices leave free, and turn to the
south slices' pins in the horizontal channels between the slices. They take
three M7 tracks a pin. At two tracks, the vias between their pins, their
port buffers in the north band and their wires south filled 112% of the
band at global route and left 1,807 router faults. Their port buffers are
``BUFx12f``: behind a ``BUFx6f``, repair put a ``BUFx3`` and a ``BUFx12f``
on nearly every bit, and with the routed-layout repair's hold buffers the
band above the north-west slice's lane pins left 734 router faults. The
``pd_*`` pins stand straight below the level engine's, in the same order,
so the wires in the south band run straight. ``depth_in[i]`` and
``depth_out[i]`` are at the same height, ``y = 189.584 + 0.128 i`` um, so
the chip's bus crosses the block in straight lines, and the whole bus
crosses the north slices on M6 between their supply straps. The scan pins
are paired by chain in three groups, each above the level engine's scan
pins that it feeds and beside the slices' chains that it serves (``Scan``).

The east slices are mirrored, so their lane pins run from bit 127 at the
west to ``fe_valid`` at the east. Lanes 2 and 3 of the top run in index
order from the east for that reason. The other choice, the top's lane pins
in index order from the west, would cross every wire of each of those lanes
with every other: 135 horizontal tracks (8.6 um of M6 at one track each)
over a north slice or in the north band, which is 4.86 um deep, and over
the slice M6 carries the passing bus across the same heights. Lanes 2 and 3
therefore reach the chip with bit 0 at their east end
(``doc/integration.rst``).

Outlines
--------

Every level keeps the outline and the pins of release 1.2. A netlist that
shrinks or grows moves neither. Before, the core followed the synthesized
area, so the synthesis of release 1.2 made both partitions one site
narrower than in release 1.1, and 834 of the top's pins moved with them.
The die, core, rows and signal pins of each level are committed in
``flow/LEVEL.outline.tcl``, written from the level's floorplan DEF by
``scripts/outline_reference.py``. The floorplan stage takes the die and
core from that file, and fails if they do not give the file's row and site
counts.

==================== ================== ================== ==============
level                die                core               rows x sites
==================== ================== ================== ==============
``hmp_slice``        84.402 x 105.3 um  83.322 x 104.22 um 386 x 1,543
``hmp_level_engine`` 160.11 x 183.33 um 159.03 x 182.25 um 675 x 2,945
``hmp_top``          360.342 x 231.12   358.182 x 228.96   848 x 6,633
                     um                 um
==================== ================== ================== ==============

The cores sit 0.54 um (partitions) and 1.08 um (top) inside the die. The
SRAMs, the partitions and the pins are placed from the core, the die and the
pin plans as before, so they keep their places as well. The top's fences
still follow the area of its own logic, and its end fences stay at their
least width of 10.8 um until that logic more than doubles.

The floorplan check compares the die, the core and the layer and box of
every signal pin with the held outline, on the placed and the routed
layouts, beside the check against the pin plan. ``make
check-outline-negative`` widens a copy of the placed slice by one site and
places its pins again by the plan. The plan check passes that copy, and the
outline check fails on the die and on the 315 pins of the east edge.

An outline is changed on purpose by deleting the level's file and running
its floorplan. The stage then sizes the core from the synthesized area as
described above, and the file is written again from the new DEF, for
example::

    scripts/outline_reference.py build/hmp_slice/floorplan/floorplan.def "release 1.3 (COMMIT)" \
        > flow/hmp_slice.outline.tcl

A new partition size changes the top's outline too, so the top's file is
written again from its own floorplan in the same way.

Placed utilization
~~~~~~~~~~~~~~~~~~

The floorplan's target utilization (52% in the slice, 58% in the level
engine) no longer sizes the core, but it still bounds the placed layout.
Three steps add area on purpose before placement ends. The scan stage
replaces every ``DFFHQN`` flop with its ``SDFH`` twin, a quarter larger,
placement adds the spare cells, and placement repair adds buffers and
inverters for slew, load and fanout. The floorplan check measures the swap
in the placed layout, as the ``SDFH`` flops' area over that of their twins,
and the spare cells' area, and allows 0.04 of the core for the repair. The
placed utilization must therefore lie between the target less 0.02 and the
target plus the swap, the spares and 0.04. The clock tree and hold repair
add more later, so the window applies to the placed layout only. With the
spares of release 1.4 the level engine's bound is 0.724 (0.58, 0.097 for
the swap, 0.007 for 211.7 um2 of spares and 0.04), and its placed layout
stands at 0.711; the slice's bound is 0.595 and it stands at 0.561.

================================ ===================== ======================
step (release 1.2)               ``hmp_slice``         ``hmp_level_engine``
================================ ===================== ======================
core                             8,683.8 um2           28,983.2 um2
floorplan, synthesized netlist   4,514.4 um2, 0.520    16,807.0 um2, 0.580
after the scan stage             4,804.9 um2, 0.553    19,609.4 um2, 0.677
after placement                  4,853.6 um2, 0.559    20,408.2 um2, 0.704
scan swap, as the check measures +290.6 um2, 0.033     +2,803.5 um2, 0.097
it                               (3,986 flops)         (38,457 flops)
upper bound                      0.593                 0.717
================================ ===================== ======================

Area counts standard cells and macros, taps excluded. The scan stage also
removes the cells that drove the ``scan_out`` ports before the chains took
them. The engine's
placement repair added 4,379 buffers (371.0 um2) and 6,282 inverters (404.1
um2), and resized cells for the rest. The former bound, the target plus
0.12, failed the level engine's placed layout at 0.704 in release 1.2
(0.702 in release 1.1), because the swap alone takes 0.097 of its core,
three times the slice's share. The engine's placed layout now stands 0.013
under its bound.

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
the registers that feed it. The scan chains are then cut anew along whole leaf
clusters (``flow/scan_order.tcl``, see "Scan"), so that neighbours on a
chain share a leaf buffer and their hold check sees no on-chip variation of
the tree above it.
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
Flat timing reports each level's mean arrival
(``build/flat/func_CORNER_arrivals.rpt``); in the layouts of commit
``24ab83f`` the partitions' registers arrive within 25 ps of the top's own
at FF and within 26 ps at SS, since the chains move by whole buffers, and the top's routed-layout repair works
against the top's own constraints.

Hold repair
-----------

Hold is repaired after the tree and at global route by the estimated
wires, and on the routed layout by its extracted wires. Each margin covers
what the estimate before routing misses against the extraction, as
measured by ``make hold-estimate-LEVEL`` on the routed layouts (commit
``24ab83f`` in the table below), and the
routed-layout repair mends the few ends that the estimate put on the wrong
side. The repair mends only the ends that miss its margin, and it may use
the kit's delay cells ``HB1xp67`` to ``HB4xp67``, which synthesis and the
other repairs leave out with every xp cell.

==================== ============= ============ ==================================
level                tree, global  routed       estimate's miss at FF, 1st percentile
                     route         layout
==================== ============= ============ ==================================
``hmp_slice``        5 ps          8 ps         2.7 ps on scan links within one leaf,
                                                9 to 20 ps on the rest
``hmp_level_engine`` 10 ps         8 ps         0.5 ps within one leaf, 12 to 16 ps
                                                on the rest
``hmp_top``          12 ps         3 ps         under 5 ps on its own paths, 22 ps on
                                                port and boundary paths
==================== ============= ============ ==================================

The routed-layout repair of the partitions keeps 8 ps because flat timing
reads a block's hold up to 6 ps worse than the block alone. ``make
hold-census-LEVEL`` counts the hold cells of the routed layout by class and
by the stage that inserted them.

Spare cells
-----------

Every level holds spare cells for late fixes in metal alone. They are
placed after global placement in clusters, each fixed in three rows of
2.7 um, so that legalization moves the design's cells around them. A
cluster covers the fixes expected in this design: a register with a load
enable (a scan flop, an AO22 and two inverters, because the scan flops have
only QN), a few gates of control logic, a buffer for a longer wire and a
hold delay. The kit has no two-input mux.

======== ================= ===== ============
kind     cell              count width (um)
======== ================= ===== ============
dff      ``SDFHx1``        2     1.350
inv      ``INVx1``         2     0.162
buf      ``BUFx2``         1     0.270
nand2    ``NAND2xp5``      2     0.216
nor2     ``NOR2xp33``      2     0.216
and2     ``AND2x2``        1     0.324
or2      ``OR2x2``         1     0.324
ao21     ``AO21x1``        1     0.324
aoi21    ``AOI21xp5``      1     0.270
oai21    ``OAI21xp5``      1     0.270
ao22     ``AO22x1``        1     0.486
delay    ``HB1xp67``       1     0.216
tie      ``TIELOx1``       1     0.162
======== ================= ===== ============

A cluster takes 1.81 um2 in the primary flavour. Its tie cell drives every
input of the cluster, the clock pins of the flops too, and the outputs are
left open. The gates, the tie cell and its net are dont_touch, so that no
repair sizes, buffers or removes them. The flops are left free because a
dont_touch flop stops the tree builder, and with their clocks tied no
stage times or chains them. Every spare cell's name starts with
``spare_``. The floorplan check and the scan shift test pass over a spare
flop whose clock is still on its cluster's tie net, and fail on any other
flop that is on no chain (``make check-dropped-flop-negative`` and the
dropped copy in ``ci-scan`` show both failing on a slice flop taken off its
chain).

The grid pitch follows from the area and is held against the distance that
an ECO wire can run. The weakest spare output, ``NOR2xp33``, rises at the
slow corner by 14.5 ps for each fF of load (its Liberty table), and a wire
of the platform's signal layers adds 0.173 fF/um, so each um of wire costs
it 2.5 ps and 40 um cost 100 ps, a tenth of the period. With the clusters
at the points of a square grid, no point lies more than one pitch
(Manhattan) from a cluster. At about 1% of each level's cell area the
pitch comes out under 40 um, so the spares cost no more area than 1% for
that reach.

==================== ======== ======== ========= ============= ==================
level                pitch    clusters cells     area          reach of the logic
==================== ======== ======== ========= ============= ==================
``hmp_slice``        27 um    12       204       21.2 um2,     68.4 um (95%:
                                                 1.02%         57.6 um)
``hmp_level_engine`` 15.4 um  120      2,040     211.7 um2,    20.2 um (95%:
                                                 1.03%         13.4 um)
``hmp_top``          26 um    11       187       19.4 um2,     30.1 um (95%:
                                                 1.06%         25.4 um)
==================== ======== ======== ========= ============= ==================

Reach is the longest Manhattan distance from a 5 um bin that holds logic
to the nearest cluster (``make spare-report-LEVEL`` on the release build,
every layout as built at commit ``7abd1b9``).

A cluster goes to the free place nearest its grid point, within the core
and outside macros, their halos, fixed cells and blockages. In the slice a
cluster also keeps 10 um clear of the SRAMs, and a place costs 40 um of
distance for a fully occupied neighbourhood by the placed density. The
channel between the SRAM columns carries the banks' write and read data to
the SRAM pins: in the first slice layout with spares, six clusters stood in
it and 133 more hold cells went to the SRAM write-data pins (723 in all
against 678). The slice's clusters now stand in its free south-west corner
and along its north edge, so its reach is the longest of the three, still
within two 40 um wires through a spare buffer.

At the top the clusters stand in the fences, five across the centre and
one in each end, and two more clusters stand beside the ring controller
and two beside the configuration logic, at the mean place of their cells.
ECO 1 of release 1.4 needed one scan flop and 13 gates (5 NOR2, 4 AOI21,
and one NAND2, OAI21, OR2 and AO21). The four extra clusters alone hold 8
flops, 8 NAND2, 8 NOR2 and 4 of each other gate, so the change fitted them,
and the mapping took each gate from the cluster nearest its inputs and
loads (``runs/r19_eco1.rst``). Since release 1.5 that change is in the RTL,
and every spare of the top is free.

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
snake from south to north, ``scan_in[i]`` to ``scan_out[i]``. After the
clock tree the flops of each clock's chains are pooled and cut anew along
whole leaf clusters (``flow/scan_order.tcl``): the clusters are taken from
west to east by their centres, each goes to the chain whose share of the
flops holds its middle, and the chains are filled in the order of their
``scan_in`` pins from the west. Each chain is then stitched cluster by
cluster, nearest first from its input, so it crosses from one leaf buffer
to another only where a cluster ends, and chains of a level differ by at
most one cluster. No chain mixes clocks, so none needs a lockup
latch, and none ends on a synchronizer's first stage. Repair builds the
buffer tree of ``scan_en``.

The tester shifts the 24 chains together, so a pattern load takes as many
shift cycles as the longest chain holds flops. The chains of ``clk`` are
therefore shared among the levels by flop count. The 23 chains of ``clk``
hold 56,314 flops: 3,986 in each slice, 38,457 in the level engine and
1,913 of the top's own. Their mean is 2,448 flops, and the longest chain
may hold at most 1.2 times that, 2,937 flops. The four slices take the same
number of chains each, and the top needs at least one for its own flops, so
with ``s`` chains a slice, ``e`` in the level engine and ``t`` at the top,
``4s + e + t = 23``.

=== === === ============ ============== =========== ============ =====
s   e   t   slice chain  engine chain   top chain   longest      ratio
=== === === ============ ============== =========== ============ =====
1   18  1   3,986        2,136          1,913       3,986        1.63
2   12  3   1,993        3,205          638         3,205        1.31
2   13  2   1,993        2,959          957         2,959        1.21
2   14  1   1,993        2,747          1,913       2,747        1.12
3   10  1   1,329        3,846          1,913       3,846        1.57
=== === === ============ ============== =========== ============ =====

Only two chains a slice, 14 in the level engine and one at the top stay
within the bound. The table counts even shares; cut along leaf clusters,
the level engine's chains hold 2,738 to 2,753 flops and the slice's 1,984
and 2,002 (commit ``82f822f``), so a pattern load takes 2,753 shift cycles
(27.5 us at 100 MHz), against 9,615 with four chains in every partition. The top's one chain takes all its own flops of
``clk`` in a single strip over its three fences, so no split by count or by
region arises there.

The top's 24 scan pin pairs keep their places (``Pin plan``), and the new
chain count of each level follows from which pins stand where. The pins
from x 102 um lie above the west end of the level engine and beside the
west slices' scan ports, those from x 178 um above the engine's control
pins, and those from x 255 um above its east end and beside the east
slices' scan ports. Each slice keeps the first two of its four former
chains. The level engine takes the slices' other two, its own four of
before and the top's chains 20 and 22, in the order of the top's pins from
the west. Its strips then run from west to east in the same order as the
pins that feed them.

============ ==================== ============ ===================================
level        chains               flops        top chains, in partition order
============ ==================== ============ ===================================
slice        0 and 1 on ``clk``   1,984, 2,002 ``u_slice0`` 0, 1; ``u_slice1`` 4, 5;
                                               ``u_slice2`` 8, 9; ``u_slice3`` 12, 13
level engine 0 to 13 on ``clk``   2,738 to     2, 3, 6, 7, 20, 16 to 19, 10, 11,
                                  2,753        14, 15, 22
top          21 on ``clk``        1,913        21
top          23 on ``ring_clk``   40           23
============ ==================== ============ ===================================

The partitions' chains pass through the top from its ``scan_in`` and
``scan_out`` ports to theirs, with no top flop between. The floorplan check
holds each level to its planned chain count and every chain of ``clk`` to
2,937 flops, and fails on a slice whose chain 0 has taken 1,044 flops of
chain 1 (``make check-chains-negative``). The scan shift simulation of the
top measures every chain through the partitions' netlists and fails when
the longest exceeds 1.2 times the mean of the 23 chains of ``clk``.

Measured sizes
--------------

These figures are sign-off's, from the routed layouts of the runs recorded
in ``runs/signoff.csv`` (every level at commit ``fa561c9``).

==================== ================== ================== ========== =========== ============
level                die                core               die area   utilization placed cells
==================== ================== ================== ========== =========== ============
``hmp_slice``        84.40 x 105.3 um   83.32 x 104.22 um  8,888 um2  61.0%       14,785
``hmp_level_engine`` 160.11 x 183.33 um 159.03 x 182.25 um 29,353 um2 79.8%       123,959
``hmp_top``          360.34 x 231.12 um 358.18 x 228.96 um 83,282 um2 81.6%       14,092
==================== ================== ================== ========== =========== ============

Utilization counts standard cells and macros over the core. The top's cells
are its own, with the partitions counted as macros. The channels and bands
of the routed top measure 11.36 and 11.45 um (vertical channels), 11.34 um
(between the slice rows) and 4.30 to 4.86 um (bands), and its outline is
1.559:1 (``make check-layout-hmp_top``).


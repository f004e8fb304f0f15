r16: hold repair at its cause
=============================

Release 1.2 (commit ``fa561c9``) handed over 21,851 hold buffers, counted
on the routed databases by ``make hold-census-LEVEL``: 3,727 in each slice,
15,864 in the level engine and 2,260 in the top (the stage logs report
3,741 and 16,031 inserted, of which 14 and 167 were taken out again in the
same stage). Most of them sat on scan links, whose flop output also drives
the functional logic, so they switch in ``func`` and cost power as well as
area. The cause of each class was a flow setting, not a need of the
design. Every level went through the flow again up to commit ``82f822f``,
with outlines and pins held at release 1.2 (``r17_held_outlines.rst``).

Census
------

``make hold-census-LEVEL`` follows each buffer named ``hold<N>`` back to
its driver and forward to its loads, and takes the stage that inserted it
from the first database that holds its name (``cts``, ``route/groute``
after the repair at global route, ``route``, ``eco``). A scan link runs
from a flop's ``QN`` to the next flop's ``SI``, within one leaf when both
clock pins share a net. ``make hold-estimate-LEVEL`` times hold at FF on
the routed database twice, by the tree stage's placement estimate and by
the extracted parasitics, and classes each endpoint the same way.

Release 1.2, by class and stage:

==================== =================== ======= ======= ===== =======
level                class               tree    global  eco   total
                                                 route
==================== =================== ======= ======= ===== =======
``hmp_slice``        scan, one leaf      1,511   58      0     1,569
``hmp_slice``        scan, across leaves 262     22      0     284
``hmp_slice``        functional          558     449     0     1,007
``hmp_slice``        port or boundary    738     129     0     867
``hmp_level_engine`` scan, one leaf      20      0       0     20
``hmp_level_engine`` scan, across leaves 10,392  2,666   1,828 14,886
``hmp_level_engine`` functional          49      41      8     98
``hmp_level_engine`` port or boundary    782     77      1     860
``hmp_top``          scan, across leaves 8       0       0     8
``hmp_top``          functional          0       0       33    33
``hmp_top``          port or boundary    352     0       1,867 2,219
==================== =================== ======= ======= ===== =======

Extracted minus estimated hold slack at FF on the routed layouts of
release 1.2, in ps (1st percentile and worst); a negative figure is hold
that the estimate promised and extraction took away:

==================== =================== ============= ============
level                class               placement     global route
==================== =================== ============= ============
``hmp_slice``        scan, one leaf      -2.7, -5.5    -3.3, -10.3
``hmp_slice``        scan, across leaves -8.9, -10.8   -37.2, -63.4
``hmp_slice``        functional          -6.6, -8.6    -40.7, -102.5
``hmp_slice``        port or boundary    -9.8, -12.6   -14.9, -25.7
``hmp_level_engine`` scan, one leaf      -0.5, -5.0    -1.6, -8.6
``hmp_level_engine`` scan, across leaves -16.2, -30.8  -7.7, -13.1
``hmp_level_engine`` functional          -16.3, -35.7  -12.8, -27.4
``hmp_level_engine`` port or boundary    -18.7, -31.3  -13.8, -21.9
``hmp_top``          scan, across leaves -5.6, -11.8   -6.3, -13.0
``hmp_top``          functional          -4.8, -7.7    -19.7, -26.9
``hmp_top``          port or boundary    -17.4, -32.1  -30.8, -53.7
==================== =================== ============= ============

Sampled buffered links of the slice within one leaf had 11 to 15 ps of
hold without their buffer (extracted slack less the buffer's delay at FF),
so the 25 ps margin, not the link, buffered them.

Causes and fixes
----------------

Hold margin of the slice.
  Its repairs after the tree and at global route kept 25 ps, against an
  estimate that errs by 2.7 ps on links within one leaf at the 1st
  percentile. They keep 5 ps now, and the routed-layout repair keeps 8 ps
  on the extracted wires, since flat timing reads a block's hold up to
  6 ps worse than the block alone. The level engine's 10 ps and the top's
  12 ps already cover the 5th percentile of their estimate's error, and
  stay.

Padding.
  The place-and-route tool's hold repair also pads ends that meet hold
  narrowly, for coupling and variation that sign-off does not time. On
  release 1.2's extracted wires it added 833 buffers at the top and 1,655
  in the level engine where every end already met its margin. The repair
  now mends only the ends that miss (``PNR_HOLD_OPTIONS`` in
  ``tools/tools.mk``), and the margins carry the estimate's error.

Chains across leaves.
  The level engine's fourteen strips were narrower than its leaf clusters,
  so a chain stitched by leaf crossed leaves on 31% of its links. After the
  tree the flops of each clock's chains are now pooled and cut along whole
  leaf clusters, west to east in the order of the chains' scan inputs, and
  each piece is stitched cluster by cluster from its input
  (``flow/scan_order.tcl``). The engine's 38,457 links cross leaves 5,454
  times, once for each cluster, against 11,866. Chains hold 2,738 to 2,753
  flops (longest 1.125 times the mean of the 23), the slice's 1,984 and
  2,002; every scan port is unchanged.

Clock balance at the top.
  The routed-layout repair of the top worked against input edges 30 to
  70 ps early and output edges 30 ps early (``constraints/hmp_top_flow.sdc``).
  Flat timing of release 1.2 shows the levels' mean clock arrivals within
  22 ps of one another at both corners (``make flat-timing`` now writes
  them): the chains of ``flow/clock_balance.tcl``, which scale as the
  partitions' trees do, already balance the top's registers against the
  partitions' insertion delays at SS and FF. The early edges therefore
  stood for no clock fault. With the release 1.2 partitions and the top's
  plain constraints, the top's routed-layout repair added no hold buffer
  and flat timing kept +8.0 ps of hold at FF and +36.6 ps of setup at SS,
  the top's own ends at least +13.9 ps, and ``pd_valid`` +75.2 ps without
  its tighter budget. The flow constraints of the top are gone; no early
  edge is kept.

Delay cells.
  The kit's ``HB1xp67`` to ``HB4xp67`` were barred with every xp cell. The
  hold repair now frees them around each call and bars them again after
  it, so synthesis and the other repairs still keep them out. The slice
  routed with no router fault and passed the sign-off's DRC deck, and its
  hold cells fell from 930 to 576, the level engine's from 5,216 to 4,698.

Wire values.
  ``make rc-calibration`` fits per-layer capacitance and resistance to the
  extraction of release 1.2's routed partitions (140,522 nets). Resistance
  agrees with the platform's values to 1%; capacitance comes out 8 to 43%
  higher (M2 0.265 fF/um against 0.185), with R\ :sup:`2` 0.981 against
  0.933. ``make rc-compare`` times both partitions with both sets against
  the extraction: the fitted values move the level engine's near-critical
  setup from 23.6 ps optimistic to 21.1 ps pessimistic (median) and widen
  the optimistic hold tail (99th percentile of ends within 50 ps, engine
  +15.9 to +18.3 ps, slice +5.9 to +14.9 ps). The hold error lies in the
  clock arrivals (clock nets routed 1.13 times their Steiner length, the
  slice's port net estimated as a leaf), which no per-micron value
  mends, so the flow keeps the platform's values and sizes its margins to
  the measured error.

Static drop of the slice
  Release 1.2's 0.78% (5.44 mV on VDD) sits at one clock buffer,
  ``clkbuf_3_5__f_clk`` (34.4 uW), which the new tree placed 3.7 to 4.4 um
  out along a rail that ends at the east SRAM's halo, fed from the M5 strap
  at x 60.432 um on one side only. In release 1.1 the two east SRAM clocks
  hung on two buffers in full rows above the SRAMs (1.2 to 1.8 mV), and the
  worst point (0.46%) lay among the east input buffers. The rest of the
  slice read 0.42% in release 1.2; with the buffer moved between the
  straps, the sign-off's own drop script read 0.36% on VDD. No grid,
  source or power figure moved (28.3 mW in 1.1, 28.1 mW in 1.2).

After
-----

The layouts of the fresh clone (the level engine at commit ``82f822f``,
the slice and the top at ``24ab83f``, the engine's layout equal at both),
by class and stage:

==================== =================== ======= ======= ===== =======
level                class               tree    global  eco   total
                                                 route
==================== =================== ======= ======= ===== =======
``hmp_slice``        scan, across leaves 34      3       11    48
``hmp_slice``        functional          103     151     5     259
``hmp_slice``        port or boundary    309     51      11    371
``hmp_level_engine`` scan, one leaf      27      1       0     28
``hmp_level_engine`` scan, across leaves 3,283   767     88    4,138
``hmp_level_engine`` functional          7       5       0     12
``hmp_level_engine`` port or boundary    356     164     0     520
``hmp_top``          scan, across leaves 5       0       0     5
``hmp_top``          port or boundary    303     0       0     303
==================== =================== ======= ======= ===== =======

The estimate's miss on the new layouts (``make hold-estimate-LEVEL``), at
the 1st percentile, is 2.7 ps on the slice's links within one leaf (8.6 to
19.5 ps on its other classes, worst on its ports), 0.5 ps on the level
engine's (12.2 to 15.9 ps) and 1.4 to 4.5 ps on the top's own paths
(21.8 ps on its ports). The routed-layout repair took 27 cells in the
slice, 88 in the level engine and none at the top.

Figures
-------

Sign-off figures are from the recorded runs (``runs/signoff.csv``), flat
timing and the summed drop from ``make project-checks`` in the same clone,
overflow from global routing after the tree, hold cells from ``make
hold-census-LEVEL``.

==================== ================================= ================== ==================
level                figure                            release 1.2        release 1.3
==================== ================================= ================== ==================
``hmp_slice``        hold cells                        3,727              678
``hmp_level_engine`` hold cells                        15,864             4,698
``hmp_top``          hold cells                        2,260              308
all                  hold cells                        33,032             7,718
``hmp_slice``        placed cells                      14,785             11,767
``hmp_level_engine`` placed cells                      123,959            112,090
``hmp_top``          placed cells                      14,092             11,752
all                  placed cells                      197,191            170,910
``hmp_slice``        cell area                         2,437.6 um2        2,195.8 um2
``hmp_level_engine`` cell area                         23,035.8 um2       22,115.2 um2
``hmp_top``          cell area, own                    1,804.1 um2        1,627.7 um2
``hmp_slice``        power, internal, switching,       28.11, 13.76,      27.72, 13.46,
                     leakage, clock (mW)               1.83, 0.52, 0.80   1.74, 0.52, 0.80
``hmp_level_engine`` power, internal, switching,       22.72, 13.42,      22.52, 13.20,
                     leakage, clock (mW)               9.02, 0.28, 4.83   9.05, 0.27, 4.84
``hmp_top``          power with the partitions,        146.96, 5.49,      144.64, 5.08,
                     internal, switching, leakage,     6.28, 0.011, 1.39  6.15, 0.011, 1.37
                     clock of its own cells (mW)
``hmp_slice``        setup SS, hold FF, ``func``       +50.1, +7.6 ps     +53.3, +6.5 ps
``hmp_level_engine`` setup SS, hold FF, ``func``       +7.1, +8.8 ps      +18.2, +4.3 ps
``hmp_top``          setup SS, hold FF, ``func``       +55.2, +13.6 ps    +78.1, +13.0 ps
flat                 setup SS, hold FF, ``func``       +35.8, +8.0 ps     +21.9, +5.5 ps
flat                 setup SS, hold FF, ``shift``      +749.8, +8.0 ps    +745.5, +5.5 ps
``hmp_slice``        static drop, worst rail           0.78%              0.33%
``hmp_level_engine`` static drop, worst rail           0.58%              0.44%
``hmp_top``          static drop, worst rail           1.85%              1.82%
all                  drop summed, worst                2.62%              2.08%
``hmp_slice``        overflow, global                  520                486
``hmp_level_engine`` overflow, global                  1,414              3,470
``hmp_top``          overflow, global                  4                  2
every level          router faults, DRC, LVS           0, clean, clean    0, clean, clean
all                  scan chains, shift                24 pass            24 pass
==================== ================================= ================== ==================

Flat setup in ``func`` fell from +35.8 to +21.9 ps, on the same path from
``lreq0_ready`` into the level engine's shares, and flat hold from +8.0 to
+5.5 ps, now on ``pd_data[242]`` at the top's output, since the top no
longer repairs its outputs against an early edge. Both stay met, and the
level engine's own setup rose from +7.1 to +18.2 ps.

On the way
----------

The first integrated build without the delay cells (commit ``690c790``)
left 930 hold cells in the slice, 5,216 in the level engine and 690 at the
top, and flat timing read +26.0 ps at SS and +8.1 ps of hold at FF. With the
delay cells the slice's sign-off of commit ``82f822f`` failed one item::

    FAIL  ir           1 of 2 items passed, 228 s
            fail drop/VSS: 1.0167 % (at most 1), 7.12 mV at clkbuf_3_5__f_clk (64.584, 82.62)

which is release 1.2's cause grown by the new tree. After the SRAMs join the
tree, a strong SRAM clock buffer that stands between the last strap of its
row and the row's end now moves in between two straps (``flow/cts.tcl``,
5.37 um west here), and the slice's drop fell to 0.33% on VSS and 0.26% on
VDD (``signoff run --only ir``).

Chains of whole leaf clusters run longer scan links than chains kept in
their strips, and global routing of the level engine after the tree read
3,470 tracks over capacity against 1,414 in release 1.2. Three attempts did
not bring it back without giving up the hold cells (each to global route
from the same placement):

==================================== ======== ============ ============ ==============
chains after the tree                overflow hold cells,  leaf         clock buffers
                                              tree stage   crossings
==================================== ======== ============ ============ ==============
cut by cluster centres (kept)        3,470    3,673        5,454        7,356
cut by the placed chain holding      3,615    3,671        5,454        7,356
most of each cluster
clusters of at most 20 um            931      7,171        9,945        11,409
strips of release 1.2, restitched    1,389    8,687        11,866       7,356
by leaf
==================================== ======== ============ ============ ==============

The router leaves no fault in any of them. The overflow stays in
``signoff/pending`` as a missed target, with these figures. Ordering the
clusters by the placed chains' order alone (the mean rank of a cluster's
flops) put clusters that straddle two strips between far ends of a chain,
and global routing read 98,151 tracks over capacity; it was stopped there.

r18: spare cells in every level
===============================

Release 1.3 handed over layouts without spare cells, so no late fix could
be made in metal alone. Release 1.4 places clusters of spare cells in every
level after global placement (``flow/spares.tcl``, ``doc/floorplan.rst``,
"Spare cells"), with every outline and pin held at release 1.2's. A cluster
holds two scan flops, two inverters, a buffer, two NAND2, two NOR2, an AND2,
OR2, AO21, AOI21, OAI21, AO22, a hold delay and the tie cell that drives
every input, 1.81 um2 in three rows.

==================== ======== ========= ======= ========== ===================
level                clusters cells     area    share of   reach of the logic
                                        (um2)   cell area
==================== ======== ========= ======= ========== ===================
``hmp_slice``        12       204       21.2    1.02%      68.4 um
``hmp_level_engine`` 120      2,040     211.7   1.03%      20.2 um
``hmp_top``          11       187       19.4    1.06%      30.1 um (fences)
==================== ======== ========= ======= ========== ===================

Counts and reach from ``make spare-report-LEVEL`` and the floorplan check on
the release build (commit ``7abd1b9``).

Cause and fix
-------------

The first slice with spares placed every cluster at the free place nearest
its grid point, and six of the twelve stood in the channel between the SRAM
columns, where the banks' write and read data run to the SRAM pins. The
routed slice then held 723 hold cells against 678 in release 1.3 (limit
712), 133 more of them on the SRAMs' write-data pins. Keeping the clusters
10 um clear of the SRAMs alone moved them into the ingress band along the
north edge, and the slice took 1,514 hold cells, its setup by the flow's
estimate down to +21.8 ps. A cost for the placed density around each candidate
place, worth 40 um of distance for a full neighbourhood, moved them to the
free south-west corner and to the north rows instead: 514 hold cells, setup
+57.2 ps at sign-off. A weight of 15 um gave the 1,514 again.

In the level engine the clusters changed the global-route estimate of
``lreq0_ready`` into the shares' pending flags, the engine's known critical
path, from -51.1 to -69.1 ps before repair, and the repair at global route
stopped at +1.5 ps against its margin of 25 (sign-off +8.8 ps against a
target of +10). The data arrival was the same as in release 1.3 (1,271.2
ps); the capture flop's clock came 8 ps earlier. Letting repair trade more
area for the last picoseconds (``-area_per_period`` 30) left global route at
-1.6 ps. A setup margin of 35 ps after the tree left the path 32 ps better
at global route (-36.7 ps) and +10.9 ps after its repair, and sign-off reads
+15.9 ps.

Figures
-------

Sign-off figures are from the release's recorded runs (``runs/signoff.csv``,
fresh clone, every layout as built at commit ``7abd1b9``), hold cells from
``make hold-census-LEVEL``, overflow from global routing after the tree,
flat timing from ``make project-checks`` in the same clone.

==================== ================================ ============ ============ ======
level                figure                           release 1.3  release 1.4  target
==================== ================================ ============ ============ ======
``hmp_slice``        setup, SS ``func``               +53.3 ps     +57.2 ps     +45
``hmp_slice``        hold, FF ``func``                +6.5 ps      +6.6 ps      0
``hmp_slice``        hold cells                       678          514          712
``hmp_slice``        power                            27.72 mW     27.71 mW     28.00
``hmp_slice``        drop, worst rail                 0.33%        0.30%        1.0%
``hmp_slice``        overflow, global                 486          476          510
``hmp_slice``        placed cells                     11,767       11,976
``hmp_level_engine`` setup, SS ``func``               +18.2 ps     +15.9 ps     +10
``hmp_level_engine`` hold, FF ``func``                +4.3 ps      +4.9 ps      0
``hmp_level_engine`` hold cells                       4,698        4,128        4,933
``hmp_level_engine`` power                            22.52 mW     22.52 mW     22.75
``hmp_level_engine`` drop, worst rail                 0.44%        0.50%        1.0%
``hmp_level_engine`` overflow, global                 3,470        2,710        3,643
``hmp_level_engine`` placed cells                     112,090      113,698
``hmp_top``          setup, SS ``func``               +78.1 ps     +64.3 ps     +20
``hmp_top``          hold, FF ``func``                +13.0 ps     +11.5 ps     0
``hmp_top``          hold cells                       308          276          323
``hmp_top``          power, with partitions           144.64 mW    144.51 mW    146.09
``hmp_top``          drop, worst rail                 1.82%        1.82%        2.0%
``hmp_top``          overflow, global                 2            3            2.1
``hmp_top``          placed cells                     11,752       11,789
all levels           flat setup, SS ``func``          +21.9 ps     +38.5 ps     +20
all levels           flat hold, FF, both modes        +5.5 ps      +8.1 ps      0
all levels           drop summed at a partition       2.08%        2.12%        3%
==================== ================================ ============ ============ ======

The slice and the level engine pass their whole sign-off (28 and 27
checks). The scan shift passes through all 24 chains of the routed
netlists, the longest chain of ``clk`` holding 2,753 flops (1.125 times the
mean). Router faults 0, DRC and LVS clean at every level.

On the way
----------

- The hand-off read-back failed the ECO'd top's parasitics at first: the
  spares' open outputs have no parasitics (162 at the top, 192 in the
  slice, 1,920 in the level engine), and at the top they came to more than
  the check's 1% of nets. The check now counts them apart.
- The top's global-route overflow after the tree reads 3 tracks against 2
  in release 1.3, over the 5% allowed. All three edges are on M6 over the
  north slices, on nets of the passing bus's port buffers, where release
  1.3 also had one; every edge has free tracks and the router leaves no
  fault. No attempt was made to move it; it is listed in
  ``signoff/pending``.

Level engine in the middle column
=================================

The first full pass (r09, r10) left the level engine in the south gap at
the slice height, 280 um wide, which set the outline to 1.99:1, the passing
bus to 470 um and the middle channel to 23.2 um. This run moved the level
engine into the middle column between the slice columns and the top's own
logic into the region above it (``doc/floorplan.rst``), and took every level
to GDS again. All runs here used 8 threads for the router and 4 for the
other steps.

Level engine
------------

Only the outline changed: 159.3 x 182.5 um of core in place of 278.9 x
104.2 um, at the same 58%. The pins keep their edges. Routed and extracted,
it met setup with 27.2 ps at SS but missed hold at FF by 9.3 ps, on word
stores of the output shares behind their clock gates::

    Startpoint: g_quarter[3].u_share.g_store[3].g_word[6].stored[2]$_DFF_P_
    Endpoint: g_quarter[1].u_share.g_store[2].g_word[6].stored[5]$_DFF_P_
                           -9.3   slack (VIOLATED)

The level engine now has the repair stage on the extracted layout that the
slice has (``eco_rounds`` 3, ``eco_hold_margin`` 8 ps). One round rerouted
4,877 nets and ended at +9.5 ps of hold with setup unchanged. Two runs of
the flow from the same inputs gave the same figures.

=========================== ============= =============
level engine                r09           this run
=========================== ============= =============
die                         280.0 x 105.3 160.4 x 183.6
die area                    29,483 um2    29,446 um2
setup, SS (flow)            +20.6 ps      +27.2 ps
hold, FF (flow)             +4.6 ps       +9.5 ps
router faults               0             0
=========================== ============= =============

Top
---

The floorplan is computed from the abstracts (``flow/top_floorplan.tcl``):
360.72 x 231.12 um, 83,370 um2, 1.561:1, every channel and band between
4.3 and 11.5 um. Its check (``make check-floorplan-top``) passed on the
first placement and fails on a copy with the level engine moved 1.7 um west
(``make check-floorplan-negative``)::

    FAIL east channel, north is 13.21 um, over 12.0
    FAIL east channel, south is 13.21 um, over 12.0

Causes and fixes, in the order they were met:

- The port buffers, fixed in the bands at the floorplan, were voted into
  the fences by their neighbours when the scan stage assigned regions, and
  the placement check failed (region check, 587 cells). The scan stage now
  takes them out again. The scan ports and ``scan_en`` get their buffers
  after stitching, and chain reordering after the tree keeps them at the
  chain ends, because both steps had removed the buffers as repeaters.
- After the first tree the top missed by 122 ps on 75 endpoints, most of
  them request paths from the crossbar down the east channel into
  ``u_slice2``, driven through ``BUFx2`` repeaters. Repair now rebuilds
  logic (``-remap``) and closes every reachable end, which left 11.
- The chains balanced each partition by the latest register of its timing
  view. The level engine's registers spread 276 ps and their mean lies
  66 ps before the latest, so its port registers were clocked early
  against the top's. Each abstract now writes the mean register arrival
  beside its views, and the chains balance to that: the tree stage then
  met setup with +0.5 ps.
- A slice's clock pin loads 35 fF, and the chain's last ``BUFx4`` gave it
  120 ps of slew. The partition chains now end in a ``BUFx12f``.
- The ``pd_valid`` reset gate was voted into the centre fence, 190 um from
  the level engine's pin and the port, and missed by 122 ps. The drivers
  of the ``pd_*`` and ``fe*_ready`` port buffers now stay out of the fences.
- The first route left 55 router faults, 44 of them V6 cut spacing where
  the top's core grid met a slice's supply straps, and a short that stopped
  extraction. The top's M5 and M6 straps were being laid over the slices,
  whose abstracts leave M6 open. Blockages now keep them off while the grid
  is built, and the M6-to-M7 cuts take a pitch of 0.078 um along the strap
  and 0.34 um across it. The pdn stage counts supply cut pairs closer than
  45 nm and stops on any: 48 with the old pitch, 2,709 with the pitches
  swapped, none now. The route that followed had no router fault.
- ``scan_out[9]`` missed by 10.1 ps in ``func``: the slice's chain takes
  45% inside and the top's wires from the south slice to the north edge
  about 100 ps. The chains of ``clk`` keep 40% outside in ``func``
  (``doc/constraints.rst``); the specification budgets them in ``shift``
  only.
- Hold at FF missed by 0.7 ps on a crossbar request into ``u_slice2``. The
  partitions' repair round on the extracted layout found 198 slew and load
  faults, rerouted 8,289 nets and left setup at -189.9 ps, so the top does
  not use it, and its tree stage repairs hold to 12 ps instead of 6.
- Setup then missed by 24.2 ps from the crossbar into ``u_slice3`` and from
  ``pd_ready`` into the level engine, while the paths out of the partitions
  had 70 ps to spare. The partitions are now clocked 20 ps after the top's
  registers (``partition_clock_delay``).
- Flat timing (``make flat-timing``) then met setup but missed hold at FF by
  22.0 ps on 14 inputs into the top's registers. It counts the budgets from
  the mean of every level's registers, which at FF arrive up to 70 ps
  before the top's own. A hold margin of 30 ps left -4.4 ps, and one of
  45 ps rebuilt the scan-enable tree with its buffers in the channels
  (438 ps of slew at the flops). Tighter input edges for the tree stage's
  repair cost setup on ``depth_in`` (-5.9 ps) and ``pd_ready``, and repair
  at global route overflowed 106 gcell edges and left 1,164 router faults.
- The fix is a repair stage of the top's own on the routed layout
  (``flow/top_eco.tcl``): against ``constraints/hmp_top_flow.sdc``, which
  moves the input edges of the chains 70 ps, of the bus 30 ps and of the
  lanes 20 ps earlier and asks 30 ps of output hold of the bus and the
  chain ends, it adds hold buffers, moves only them, and reroutes their
  nets; then it takes each slew fault's driver one size up, in rounds. The
  scan and test enables get a fixed tree (``flow/top_scan.tcl``): a buffer
  for each side in its channel and one at the centre fence, a branch buffer
  in each fence and leaf buffers over runs of 24 flops, because repair's
  own tree had put its buffers up to 100 um from their flops.

- The top's first whole sign-off on that layout found four shorts in LVS,
  between lane and bus nets, which the router had not seen: the
  partitions' views open the pin layers 0.6 um deep in front of the pins,
  where the wires behind the pins are hidden, and top routes over the north
  slices had run into those bands. Keeping those wires in the views made
  the south slices' lane pins unreachable (1,379 router faults), so the top
  now blocks M5 in each slice's north-edge band behind the pins, keeping
  0.2 um at the edge (with 0.1 um, 1,384 faults). The next LVS found one
  short at ``u_slice1`` with only the north slices guarded, and none with
  all four.
- That route missed setup by 36.5 ps on the crossbar's requests into
  ``u_slice3``, so the routed-layout repair also mends setup ends, and the
  enable trees' fence branches were split, because one branch buffer over
  a whole fence left 485 ps of slew at its far leaves.

======================== ============== ============== =============== ==============
top run                  setup, SS      hold, FF       router faults   note
======================== ============== ============== =============== ==============
first tree               -122.0 ps      +7.2 ps        not routed      75 ends
remap, close reachable   -95.5 ps       +8.5 ps        not routed      11 ends
mean-arrival chains      +0.5 ps        +8.5 ps        not routed      tree stage
route 1                  not extracted  not extracted  55              short
route 2 (pitch swapped)  not extracted  not extracted  2,717
route 3                  -10.1 ps       -0.7 ps        0               extracted
route 4 with repair      -190.2 ps      +8.2 ps        0               repair round
partitions 20 ps later   +4.4 ps        +8.3 ps        0               sign-off; flat
                                                                       hold -22.0 ps
top repair stage         +12.0 ps       +9.3 ps        0               sign-off; flat
                                                                       hold +1.9 ps;
                                                                       four LVS shorts
bands guarded            +9.2 ps        +12.3 ps       0               sign-off; flat
                                                                       -0.4 ps, hold
                                                                       +6.2 ps
repair keeps 10 ps       +13.2 ps       +14.5 ps       0               sign-off; flat
                                                                       +15.0 ps, hold
                                                                       +7.2 ps
======================== ============== ============== =============== ==============

The figures of the last four rows are sign-off's; the others are the
flow's own reports. With the bands guarded, flat timing missed by 0.4 ps at
SS on the crossbar's request into the bank 0 inlet gate of ``u_slice2``,
which passes four hold buffers behind the slice's port. The routed-layout
repair now keeps 10 ps of setup on the top's view instead of 5, in four
rounds, and flat timing of the final layout (commit ``839e2af``) is
``func`` +15.0 ps at SS and +7.2 ps of hold at FF, ``shift`` +731.6 ps and
+7.2 ps (``runs/flat_timing.rst``).

The whole sign-off of each level is in ``runs/signoff/`` and the README's
table.

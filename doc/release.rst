Releases
========

Release 1.6
-----------

Release 1.6 lays the top out anew from RTL with two more mends of its
configuration logic (``runs/r21_request_clear_and_frame_count.rst``), with
the partitions of release 1.5 unchanged. The ring's update request also
reads the ring reset's synchronizer output and clears on the first
``ring_clk`` edge after ``ring_rst_n`` falls, so that both resets at their
minimum lengths leave the configuration at 256 rows from any state. The
frame count takes each ``pd_eof`` beat that the port accepts through one
register, so a beat that ``rst_n`` keeps from the peak detector is not
counted.

It was recorded in the build folder of release 1.5, in which ``make``
rebuilt the top from synthesis with the RTL of commit ``e91a79c`` and kept
every stage of the partitions. ``make signoff
SIGNOFF_RUNS="hmp_slice hmp_level_engine" SIGNOFF_CHECKS=
SIGNOFF_FLAGS=--record`` ran the partitions' whole sign-off at commit
``c92069d``. While the level engine's ran, the checkout moved to commit
``7a980a1``, whose changes touch the reset benches, their scripts, a CI
comment, documents and ``tools/README.rst`` alone. An earlier run of the
top failed its ``levels`` check, because the level engine's run then at
hand had started before the RTL change, and its mutants check, because the
reset bench then reached into the design by name
(``runs/r21_request_clear_and_frame_count.rst``). The top's whole sign-off
then ran with ``--record`` at commit ``41a9253``, and ``make
project-checks`` and ``make handoff``, which read back 11 views a level,
ran on the same layouts. ``signoff run --release`` ran at every level at
commit ``41a9253``.

The design is **not signed off**. The slice and the level engine pass
their whole sign-off and their release runs. The top's sign-off is OPEN
on the mutant figure alone, and its release run fails on that item.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

==================== ========= =========== ====================================
level                whole run release run open or failed
==================== ========= =========== ====================================
``hmp_slice``        PASS (28) PASS (29)   none
``hmp_level_engine`` PASS (27) PASS (28)   none
``hmp_top``          OPEN (28) FAIL (29)   mutants (83.3% against 85%), pending
==================== ========= =========== ====================================

Measured figures
~~~~~~~~~~~~~~~~

=============================== ================= ==================== ====================
figure                          ``hmp_slice``     ``hmp_level_engine`` ``hmp_top``
=============================== ================= ==================== ====================
hold cells (release 1.5)        514 (514)         4,128 (4,128)        280 (291)
placed cells (release 1.5)      11,976 (11,976)   113,698 (113,698)    11,996 (12,265)
cell area (release 1.5)         2,212.2 (2,212.2) 22,226.2 (22,226.2)  1,651.0 (1,688.3)
                                um2               um2                  um2, own cells
power (release 1.5)             27.71 (27.71) mW  22.52 (22.52) mW     144.35 (144.58) mW
setup, SS ``func``              +57.2 ps          +15.9 ps             +86.8 ps
hold, FF ``func``               +6.6 ps           +4.9 ps              +11.4 ps
static drop, worst rail         0.30%             0.50%                1.82%
global-route overflow           476 (476)         2,710 (2,710)        2 (1)
lines and branches covered      100%, 100%        100%, 100%           98.9%, 98.0%
mutants, all                    93.3%             86.7%                83.3%
=============================== ================= ==================== ====================

The top's power counts its partitions. Flat timing across the three levels
(``make flat-timing``): ``func`` +46.3 ps at SS and +8.1 ps of hold at FF,
``shift`` +753.4 ps and +8.1 ps. The drop of each partition added to the
top's at its pins is at most 2.12% of the supply. The scan shift passes through
all 24 chains, the top's chain 21 holding 1,913 flops and chain 23 40.
CI from an empty build folder passed in 1,389 s at commit ``7a980a1``,
on a machine shared with the level engine's sign-off run.

Changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of the ports, pins, outlines or supply pins changed. With both resets,
``ring_rst_n`` must fall before ``rst_n`` or no more than 7 ``clk`` cycles
after it for the minimum lengths to hold (``doc/interface.rst``, "Clocks
and resets"). A ``pd_eof`` beat offered in the cycle in which ``rst_n``
falls is no longer counted in the status. The top's timing views, netlist
and parasitics are new, and its chain 21 holds one flop more, so the
tester's patterns of the top must be made again; the partitions' views are
those of release 1.5.

Changes from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

- The request's clear in ``rtl/hmp_ring.sv``; runs ``powerup`` of the reset
  bench and of the four-state window runs, and the both-resets sweep on the
  new clear.
- The accepted end of frame in ``rtl/hmp_config.sv`` and the port's own
  ``pd_valid`` into it; run ``eof_reset`` of the reset bench, and the
  window runs with the new register resolved both ways.
- The reset bench reaches the design through its ports alone, as the
  mutant check's flattened copy requires.

Release 1.5
-----------

Release 1.5 lays the top out anew from RTL that holds ECO 1's change and
two mends of the top's configuration logic, with the partitions of release
1.4 unchanged (``runs/r20_frames_and_ring_reset.rst``). The top counts each
slice's frame starts modulo 4 and takes a start as a new frame only when
that slice has started as many frames as the leader, so a lane that runs
two frame starts ahead no longer gives a frame still running on the other
lanes a new configuration. The ring's logic takes its reset from a register
after its synchronizer, so a ring reset in any cycle of an update leaves the
shadow, the request and the core's configuration whole, and the frame count
reads the port's valid without the core's reset synchronizer output. ECO 1's
patches and scripts stay in the tree outside the build and CI, and run at
commit ``3ece6ae``.

It was recorded from an empty build folder on a new machine. ``make``
built every stage from the sources of commit ``6cbc10f``; the slice's and
the level engine's layouts came out as those of release 1.4, with the same
figures. The slice's and the level engine's whole sign-off ran with
``--record`` at commit ``6cbc10f``. While the level engine's timing audit
ran, the checkout moved to commit ``749e754``, whose changes touch the top's
benches and their CI job, documents, the pending list and
``tools/README.rst`` alone, and
the top's whole sign-off ran there with ``--record`` once the level
engine's run had ended, followed by ``make project-checks`` and ``make
handoff``, which read back 11 views a level. ``signoff run --release`` then
ran at every level at commit ``749e754``.

The design is **not signed off**. The slice and the level engine pass
their whole sign-off and their release runs. The top's sign-off is OPEN
on the mutant figure alone, and its release run fails on that item. The
top's global-route overflow after the tree, missed in release 1.4, is met
(1 track against at most 2.1).

Sign-off verdicts
~~~~~~~~~~~~~~~~~

==================== ========= =========== ====================================
level                whole run release run open or failed
==================== ========= =========== ====================================
``hmp_slice``        PASS (28) PASS (29)   none
``hmp_level_engine`` PASS (27) PASS (28)   none
``hmp_top``          OPEN (28) FAIL (29)   mutants (83.3% against 85%), pending
==================== ========= =========== ====================================

Measured figures
~~~~~~~~~~~~~~~~

=============================== ================= ==================== ====================
figure                          ``hmp_slice``     ``hmp_level_engine`` ``hmp_top``
=============================== ================= ==================== ====================
hold cells (release 1.4)        514 (514)         4,128 (4,128)        291 (276)
placed cells (release 1.4)      11,976 (11,976)   113,698 (113,698)    12,265 (11,789)
cell area (release 1.4)         2,212.2 (2,212.2) 22,226.2 (22,226.2)  1,688.3 (1,642.1)
                                um2               um2                  um2, own cells
power (release 1.4)             27.71 (27.71) mW  22.52 (22.52) mW     144.58 (144.51) mW
setup, SS ``func``              +57.2 ps          +15.9 ps             +80.9 ps
hold, FF ``func``               +6.6 ps           +4.9 ps              +8.5 ps
static drop, worst rail         0.30%             0.50%                1.82%
global-route overflow           476 (476)         2,710 (2,710)        1 (3)
lines and branches covered      100%, 100%        100%, 100%           98.9%, 98.0%
mutants, all                    93.3%             86.7%                83.3%
=============================== ================= ==================== ====================

The top's power counts its partitions. Flat timing across the three levels
(``make flat-timing``): ``func`` +46.3 ps at SS and +8.1 ps of hold at FF,
``shift`` +747.4 ps and +8.1 ps. The drop of each partition added to the
top's at its pins is at most 2.12% of the supply. The scan shift passes
through all 24 chains, chain 23 holding 40 flops (the ring's retiming
register and shadow bit 5 beside release 1.4's 38) and the top's chain 21
1,912. CI from an empty build folder passed in 938 s at commit ``2dd539c``,
on a machine shared with the level engine's sign-off run.

Changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of the ports, pins, outlines or supply pins changed, and ring bit 5 is
``sof_clear`` as in release 1.4. An update in the cycle of a ring reset is
applied whole or not at all (``doc/interface.rst``, "Clocks and resets").
The first shift or update after a ring reset's release comes on the fourth
rising ``ring_clk`` edge (third before), and ``ring_clk`` must run through
every ring reset. The top's timing views, netlist and parasitics are new,
and its chains 21 and 23 hold other flops, so the tester's patterns of the
top must be made again; the partitions' views are those of release 1.4.

Changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

- ECO 1's change in the RTL, benches and model; the top laid out from it.
- Frame starts counted per slice in ``rtl/hmp_config.sv``; run ``ahead``
  and the frame-start monitor ``tests/hmp_tb_frame_monitor.sv`` in the
  top's extra bench.
- The ring logic's reset register in ``rtl/hmp_ring.sv`` and the frame
  count's valid in ``rtl/hmp_reset.sv``; the four-state reset window runs
  (``make ci-reset-window``) and the reset bench on the new timing.
- A partition's synthesis reads and hashes only the files of its design
  file, so a change of the top's RTL leaves the partitions as they are.
- The interface states nine more rules that verification from the ports
  needs (bits 31:28, the host's wait, the copy edge, a framing error's
  first status, an update across ``rst_n``, ``ring_clk`` in a ring reset,
  the held output beat, the order between a quarter's levels, the start-up
  of lanes that start apart).

Release 1.4
-----------

Release 1.4 puts spare cells into every level and carries ECO 1 on the top
as a metal-only change. The base is release 1.3's design with clusters of
spare cells placed after global placement, about 1% of each level's cell
area (``doc/floorplan.rst``, "Spare cells"), and every outline and pin of
release 1.2 held. ECO 1 makes ring bit 5 (``sof_clear``) clear the framing
flags at a status capture (``doc/interface.rst``). Its RTL, testbench and
model changes are patches in ``eco/``, and make maps the changed cones onto
14 spare cells of the base's routed top and routes again only the nets
they touch (``runs/r19_eco1.rst``). The RTL of ``rtl/`` is that of release
1.3 and frozen.

It was recorded from a fresh clone with an empty build folder. ``make
signoff SIGNOFF_RUNS=hmp_level_engine SIGNOFF_CHECKS= SIGNOFF_FLAGS=--record``
at commit ``7abd1b9`` built every stage and ran the level engine's whole
sign-off (PASS, 27 checks). While its timing audit ran, the clone moved to
commit ``5a16330`` and then ``9dcce88``, whose changes touch the ECO's plan,
its reset bench and the pending list alone, so every level's layout stayed
as built, and ``make signoff SIGNOFF_RUNS="hmp_slice hmp_top hmp_top_eco"
SIGNOFF_FLAGS=--record`` ran the rest and ``make project-checks``. The top's
and the ECO's runs then failed their ``levels`` check, because the level
engine's own run had not yet ended; both were recorded again once it had.
``signoff run --release`` then ran at every level and for the ECO, and
``make handoff`` read back 11 views a level, the top's from the ECO.

The design is **not signed off**. The slice and the level engine pass
their whole sign-off and their release runs. The base top's and the ECO's
sign-off are OPEN on the mutant figure alone, and their release runs fail
on that item. The top's global-route overflow after the tree, 3 tracks
against 2, misses this release's target and is listed in
``signoff/pending``. From the first step to the hand-off the sequence took
11,317 s.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

==================== ========= =========== ====================================
level                whole run release run open or failed
==================== ========= =========== ====================================
``hmp_slice``        PASS (28) PASS (29)       none
``hmp_level_engine`` PASS (27) PASS (28)       none
``hmp_top``          OPEN (28) FAIL (29)   mutants (83.3% against 85%), pending
``hmp_top_eco``      OPEN (29) FAIL (30)   mutants (83.3% against 85%), pending
==================== ========= =========== ====================================

Measured figures
~~~~~~~~~~~~~~~~

=============================== ================= ==================== ====================
figure                          ``hmp_slice``     ``hmp_level_engine`` ``hmp_top``, ECO'd
=============================== ================= ==================== ====================
spare cells, clusters           204, 12           2,040, 120           187, 11 (14 in use)
hold cells (release 1.3)        514 (678)         4,128 (4,698)        276 (308)
placed cells (release 1.3)      11,976 (11,767)   113,698 (112,090)    11,789 (11,752)
cell area (release 1.3)         2,212.2 (2,195.8) 22,226.2 (22,115.2)  1,642.1 (1,627.7)
                                um2               um2                  um2, own cells
power (release 1.3)             27.71 (27.72) mW  22.52 (22.52) mW     144.51 mW (144.64)
setup, SS ``func``              +57.2 ps          +15.9 ps             +64.5 ps
hold, FF ``func``               +6.6 ps           +4.9 ps              +11.5 ps
static drop, worst rail         0.30%             0.50%                1.82%
global-route overflow           476 (486)         2,710 (3,470)        3 (2)
lines and branches covered      100%, 100%        100%, 100%           98.9%, 98.0%
mutants, all                    93.3%             86.7%                83.3%
=============================== ================= ==================== ====================

The top's power counts its partitions. Flat timing across the three levels
(``make flat-timing``, and ``flat-timing-eco`` with the ECO'd top):
``func`` +38.5 ps at SS and +8.1 ps of hold at FF, ``shift`` +746.5 ps
(+667.3 ps with the ECO) and +8.1 ps. The drop of each partition added to
the top's at its pins is at most 2.12% of the supply. The scan shift
passes through all 24 chains of the base's and the ECO's netlists, chain 23
holding 38 and 39 flops. CI from an empty build folder passed in 942 s at
commit ``92c2854`` (1,458 s at ``33abb9b`` beside the release's sign-off
runs).

Changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of the ports, pins, outlines or supply pins changed. Ring bit 5 is
``sof_clear``, and from this release on the host writes ring bits 7:5 as 0
in every update that is not meant to clear the flags; a ring reset between
a clearing update and the read-out of its status loses the cleared flags
(``doc/integration.rst``). Every level's timing views, netlists and
parasitics are new, since the spare cells moved the placement, and the
chains hold other flops, so the tester's patterns must be made again from
the new netlists. The hand-off's top is the ECO'd one.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- Spare clusters in every level (``flow/spares.tcl``); the chain checks
  pass over spare flops whose clocks are tied and fail on any other flop
  off its chain; ``make spare-report-LEVEL``.
- The level engine's setup margin after the tree is 35 ps (25).
- ECO 1 at the top, with ``eco/``, ``eco.mk``, ``scripts/eco_cones.py``,
  ``flow/spare_eco.tcl`` and ``signoff/hmp_top_eco.toml``.
- The top's global-route overflow after the tree is 3 (2), a missed target
  in ``signoff/pending``.

Release 1.3
-----------

Release 1.3 repairs hold at its causes, for area and power, and hands over
the outlines and pins of release 1.2 unchanged, every pin at its place,
edge and layer (``doc/floorplan.rst``, "Outlines"). The RTL, the
testbenches and the workloads are those of release 1.2. The layouts hold
7,718 hold cells, against 33,032, because each repair keeps only the
margin that the estimate misses by, mends only the ends that miss it and
may use the kit's delay cells, the scan chains are cut along whole leaf
clusters after the tree, and the top repairs its routed layout against its
own constraints (``doc/floorplan.rst``, "Hold repair";
``runs/r16_hold_at_cause.rst``). A strong SRAM clock buffer no longer
stands at the open end of a rail, which had set the slice's drop.

It was recorded from a fresh clone with an empty build folder. ``make
signoff SIGNOFF_FLAGS=--record`` at commit ``82f822f`` built every stage
and ran the whole sign-off of the slice, which failed on its drop (1.0167%
at the SRAM clock buffer), and of the level engine, which passed. The
clone then moved to commit ``24ab83f``, which mends the drop. The stages
of the slice and the top ran again, those of the level engine too, with an
equal layout (DEF hash ``ffb282c0``), and the whole sign-off of the slice
and the top ran with ``--record``, then ``make project-checks``,
``signoff run --release`` at every level and ``make handoff``, which read
back 11 views a level. The level engine's release run first stopped at
once with SIGNOFF ERROR on a pending row under its name that named none of
its checks, and ran again at commit ``c04a39f`` with the row keyed as the
project's own. From the first step to the end of that run the sequence
took 15,546 s.

The design is **not signed off**. The slice and the level engine pass their
whole sign-off and their release runs. The top's sign-off is OPEN on its
mutant figure alone, and its release run fails on that item.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

==================== ========= =========== ====================================
level                whole run release run open or failed
==================== ========= =========== ====================================
``hmp_slice``        PASS (28) PASS (29)   none
``hmp_level_engine`` PASS (27) PASS (28)   none
``hmp_top``          OPEN (28) FAIL (29)   mutants (83.3% against 85%), pending
==================== ========= =========== ====================================

The counts are the checks that passed in each run: the level engine's
whole run at commit ``82f822f``, the rest at ``24ab83f``. Each level's
figures are in ``runs/signoff.csv`` and its excerpt, with the verdict of
its release run, in ``runs/signoff/``.

Measured figures
~~~~~~~~~~~~~~~~

=============================== ================= ==================== ====================
figure                          ``hmp_slice``     ``hmp_level_engine`` ``hmp_top``
=============================== ================= ==================== ====================
die (as release 1.2)            84.40 x 105.3 um  160.11 x 183.33 um   360.34 x 231.12 um
hold cells (release 1.2)        678 (3,727)       4,698 (15,864)       308 (2,260)
placed cells (release 1.2)      11,767 (14,785)   112,090 (123,959)    11,752 (14,092)
cell area (release 1.2)         2,195.8 (2,437.6) 22,115.2 (23,035.8)  1,627.7 (1,804.1)
                                um2               um2                  um2, own cells
power (release 1.2)             27.72 (28.11) mW  22.52 (22.72) mW     144.64 (146.96) mW
chains of ``clk``, flops        1,984 and 2,002   14 of 2,738 to 2,753 1 x 1,903
setup, SS ``func``              +53.3 ps          +18.2 ps             +78.1 ps
hold, FF ``func``               +6.5 ps           +4.3 ps              +13.0 ps
setup, SS ``shift``             +3,722.7 ps       +3,624.7 ps          +749.0 ps
static drop, worst rail         0.33%             0.44%                1.82%
lines and branches covered      100%, 100%        100%, 100%           98.9%, 98.0%
mutants, all (main bench alone) 93.3% (93.3%)     86.7% (86.7%)        83.3% (83.3%)
=============================== ================= ==================== ====================

The top's power counts its partitions. The whole design places 170,910
cells, against 197,191. Flat timing across the three levels with their
extracted parasitics (``make flat-timing``): ``func`` +21.9 ps at SS and
+5.5 ps of hold at FF, ``shift`` +745.5 ps at SS and +5.5 ps of hold at FF.
The drop of each partition added to the top's drop at its pins is at most
2.08% of the supply (``scripts/ir_sum.py``, limit 3%). The scan shift
passes through all 24 chains of the routed netlists, the longest chain of
``clk`` holds 2,753 flops (1.125 times the mean of 2,448), and the latency
simulation gives 8 cycles at each of the 8 banks against 9. CI from an
empty build folder passed in 709 s at commit ``62cc681``, beside the
timing audit of a sign-off run.

Changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

None of the ports, pins, outlines or supply pins changed. The partitions'
timing views, netlists and parasitics are new, and which flops each chain
holds changed with the new trees (chains of 1,984 and 2,002 flops in each
slice, 2,738 to 2,753 in the level engine), so the tester's patterns must
be made again from the new netlists. The top's flow constraints for its
routed-layout repair are gone; the top's SDC of each mode is unchanged.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- The slice's hold repair keeps 5 ps after the tree and at global route
  (25 before) and 8 ps on the routed layout (3); every margin is sized to
  the estimate's measured miss, and ``make hold-census-LEVEL`` and ``make
  hold-estimate-LEVEL`` count and measure them.
- Hold repair mends only the ends that miss its margin and may use
  ``HB1xp67`` to ``HB4xp67``.
- The chains are cut along whole leaf clusters after the tree; a level's
  chains differ by at most one cluster, which the floorplan check allows
  from the tree on.
- The top's routed-layout repair runs against ``constraints/hmp_top_func.sdc``
  instead of a copy with early edges.
- A strong SRAM clock buffer moves in between two straps of its rail.
- The outlines and pins are held at release 1.2 and checked against their
  reference, and the level engine's placed layout passes the floorplan
  check, in CI.
- Global routing of the level engine after the tree reads 3,470 tracks over
  capacity (1,414), a missed target in ``signoff/pending``; the router
  leaves no fault.

Release 1.2
-----------

Release 1.2 balances the scan chains for test time and hands over the same
three levels with the top's scan ports unchanged and every top scan pin in
its place. The tester
shifts the 24 chains together, so a pattern load takes as many shift
cycles as the longest chain holds flops: 2,747 now, against 9,615 in
release 1.1 (``doc/floorplan.rst``, "Scan"; ``runs/r15_scan_balance.rst``).
It is built from commit ``fa561c9``. A fresh clone of that commit with an
empty build folder ran ``make signoff SIGNOFF_FLAGS=--record``, which built
every stage of every level, ran the whole sign-off of each and the
project's own checks, and exited 0 in 7,806 s. ``signoff run --release``
then ran at every level in the same clone, and ``make handoff`` gathered
the views of every level and read back 11 of them a level. The whole
sequence took 12,976 s. The layouts of that clone are those of
the project's own build at the same commit (equal DEF hashes at every
level). Release 1.1 stays buildable from commit ``045cb81``.

The design is **not signed off**. The slice and the level engine pass their
whole sign-off and their release runs. The top's sign-off is OPEN on its
mutant figure alone, and its release run fails on that item.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

==================== ========= =========== ====================================
level                whole run release run open or failed
==================== ========= =========== ====================================
``hmp_slice``        PASS (28) PASS (29)   none
``hmp_level_engine`` PASS (27) PASS (28)   none
``hmp_top``          OPEN (28) FAIL (29)   mutants (83.3% against 85%), pending
==================== ========= =========== ====================================

The counts are the checks that passed in each run, at commit ``fa561c9``.
Each level's figures are in ``runs/signoff.csv`` and its excerpt, with the
verdict of its release run, in ``runs/signoff/``.

Measured figures
~~~~~~~~~~~~~~~~

=============================== ================= ==================== ====================
figure                          ``hmp_slice``     ``hmp_level_engine`` ``hmp_top``
=============================== ================= ==================== ====================
die                             84.40 x 105.3 um  160.11 x 183.33 um   360.34 x 231.12 um
die area (goal)                 8,888 (9,200) um2 29,353 (30,500) um2  83,282 (86,000) um2
chains of ``clk``, flops        2 x 1,993         14 x 2,746 or 2,747  1 x 1,903
setup, SS ``func``              +50.1 ps          +7.1 ps              +55.2 ps
hold, FF ``func``               +7.6 ps           +8.8 ps              +13.6 ps
setup, SS ``shift``             +3,710.8 ps       +3,626.1 ps          +752.6 ps
static drop, worst rail         0.78%             0.58%                1.85%
lines and branches covered      100%, 100%        100%, 100%           98.9%, 98.0%
mutants, all (main bench alone) 93.3% (93.3%)     86.7% (86.7%)        83.3% (83.3%)
placed cells                    14,785            123,959              14,092
=============================== ================= ==================== ====================

Flat timing across the three levels with their extracted parasitics
(``make flat-timing``): ``func`` +35.8 ps at SS and +8.0 ps of hold at FF,
``shift`` +749.8 ps at SS and +8.0 ps of hold at FF (``runs/flat_timing.rst``).
The drop of each partition added to the top's drop at its pins is at most
2.62% of the supply (``scripts/ir_sum.py``, limit 3%). The scan shift passes through all 24 chains of the routed
netlists, the longest chain of ``clk`` holds 2,747 flops (1.12 times the
mean of 2,448), and the latency simulation gives 8 cycles at each of the 8
banks against 9. CI from an empty build folder passed in 819 s at commit
``5c57a1a``, with its jobs three at a time.

Scan chains
~~~~~~~~~~~

============ ========================= ========================= =================
level        release 1.1               release 1.2               top chains
============ ========================= ========================= =================
slice        4 chains of 996 or 997    2 chains of 1,993         0, 1 (``u_slice0``),
                                                                 4, 5, 8, 9, 12, 13
level engine 4 chains of 9,614 or      14 chains of 2,746 or     2, 3, 6, 7, 20,
             9,615                     2,747                     16 to 19, 10, 11,
                                                                 14, 15, 22
top          3 chains of 288, 1,327    1 chain of 1,903          21
             and 288
ring         1 chain of 38             1 chain of 38             23
============ ========================= ========================= =================

Changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ports are those of release 1.1, and every top scan pin keeps its
place. The synthesis of the new RTL made each partition one site narrower
and the level engine one row lower, so the top is 360.342 x 231.12 um
(0.378 um narrower) and three groups of its pins moved west. The other 616
signal pins stand where they stood.

===================================== ========= ==================================
top pins                              shift     place in release 1.2
===================================== ========= ==================================
``depth_out[0:287]``                  -0.378 um east edge, x 360.342 um, y unchanged
``fe2_*`` and ``fe3_*`` (270 pins)    -0.384 um from x 318.928 um (``fe2_data[0]``)
                                                and x 346.668 um (``fe3_data[0]``)
``pd_*`` (276 pins)                   -0.048 um from x 160.476 um (``pd_valid``)
===================================== ========= ==================================

The partitions' scan ports changed, and with them their pins, which the
hand-off views of the partitions carry.

==================== ============================ =========================================
partition            release 1.1                  release 1.2
==================== ============================ =========================================
``hmp_slice``        ``scan_in[3:0]``,            ``scan_in[1:0]``, ``scan_out[1:0]``; east
                     ``scan_out[3:0]``, east      edge M4, ``scan_in`` from y 102.396 um,
                     edge M4 from y 102.396 um    ``scan_out`` from y 102.492 um; die
                                                  84.402 x 105.3 um
``hmp_level_engine`` ``scan_in[3:0]``,            ``scan_in[13:0]``, ``scan_out[13:0]``,
                     ``scan_out[3:0]``, north     north edge M5, input beside output at
                     edge M5 from x 57.228 um     0.144 um: chains 0 to 4 from x 2.652 um,
                                                  5 to 8 from x 57.228 um, 9 to 13 from
                                                  x 156.060 um; die 160.11 x 183.33 um
==================== ============================ =========================================

Every other partition pin keeps its offset along its edge, and the edges
follow the new outlines (``doc/pins.rst``).

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- The chains of ``clk`` are shared among the levels by flop count, within
  1.2 times their mean, and the partitions' scan ports changed with them
  (``runs/r15_scan_balance.rst``).
- The floorplan check holds each level to its chain count and every chain
  of ``clk`` to 2,937 flops, and the top's scan shift holds the longest
  chain to 1.2 times the mean. Both are seen to fail on bad copies.
- The level engine's repairs keep 25 ps of setup, the routed-layout repair
  sizes for setup where a level asks and buffers every input that reaches
  logic, and lanes 1 and 2 have ``BUFx12f`` port buffers.
- CI runs its jobs three at a time.

Release 1.1
-----------

Release 1.1 hands over the same three levels as release 1.0, with every pin
at a planned place (``doc/floorplan.rst``, "Pin plan"; ``doc/integration.rst``,
"Pins"), each partition's own bench as its main bench, and the records of a
whole pass from a clean checkout. It is built from commit ``045cb81``. A
fresh clone of that commit with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record``, which built every stage of every level, ran the
whole sign-off of each and the project's own checks, and exited 0 in
6,747 s. ``make handoff`` then gathered the views of every level and read
back 11 of them a level. ``signoff run --release`` ran at every level in the
same clone after the recorded runs. The layouts of that clone are those of
the project's own build at the same commit (equal DEF hashes at every
level).

The design is **not signed off**. The slice and the level engine pass their
whole sign-off and their release runs. The top's sign-off is OPEN on its
mutant figure alone, and its release run fails on that item.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

==================== ========= =========== ====================================
level                whole run release run open or failed
==================== ========= =========== ====================================
``hmp_slice``        PASS (28) PASS (29)   none
``hmp_level_engine`` PASS (27) PASS (28)   none
``hmp_top``          OPEN (28) FAIL (29)   mutants (83.3% against 85%), pending
==================== ========= =========== ====================================

The counts are the checks that passed in each run, at commit ``045cb81``.
The release run also checks the recorded figures (``record``), which the
recording run writes and does not compare. Each level's figures are in
``runs/signoff.csv`` and its excerpt, with the verdict of its release run,
in ``runs/signoff/``.

Measured figures
~~~~~~~~~~~~~~~~

=============================== ================= ==================== ====================
figure                          ``hmp_slice``     ``hmp_level_engine`` ``hmp_top``
=============================== ================= ==================== ====================
die                             84.46 x 105.3 um  160.38 x 183.6 um    360.72 x 231.12 um
die area (goal)                 8,893 (9,200) um2 29,446 (30,500) um2  83,370 (86,000) um2
setup, SS ``func``              +46.5 ps          +3.3 ps              +33.4 ps
hold, FF ``func``               +17.0 ps          +9.6 ps              +14.0 ps
static drop, worst rail         0.46%             0.56%                1.82%
lines and branches covered      100%, 100%        100%, 100%           98.9%, 98.0%
mutants, all (main bench alone) 93.3% (93.3%)     86.7% (86.7%)        83.3% (83.3%)
=============================== ================= ==================== ====================

Flat timing across the three levels with their extracted parasitics
(``make flat-timing``): ``func`` +12.3 ps at SS and +9.8 ps of hold at FF,
``shift`` +738.2 ps at SS and +9.8 ps of hold at FF (``runs/flat_timing.rst``).
The drop of each partition added to the top's drop at its pins is at most
2.19% of the supply (``scripts/ir_sum.py``, limit 3%). The scan shift
passes through all 24 chains of the routed netlists, and the latency
simulation gives 8 cycles at each of the 8 banks against 9. CI from an
empty build folder passed in 1,684 s at commit ``c2c3563``.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Every pin of every level is placed by its pin plan, and the floorplan
  check holds each one to its place (``runs/r14_pin_plan.rst``, with the
  figures before and after).
- The partitions' main benches are their own (``runs/r13_partition_benches.rst``).
- The top's mutant survivors were searched formally; two are proven
  unreachable and three stay undecided (``runs/r12_formal_covers.rst``).
- ``make signoff`` creates its output folder, and CI starts from an empty
  build folder every time.
- The level engine's ``pd_*`` ports take 60% of the period, for the top's
  port and hold buffers (``doc/constraints.rst``).

Release 1.0
-----------

Release 1.0 hands the block to chip integration as the GDS and the views of
``hmp_top`` with those of its partitions, ``hmp_slice`` and
``hmp_level_engine`` (``doc/integration.rst``). It is built from the layouts
of commit ``839e2af``, with the RTL frozen at commit ``f9d9d6e``, and every
view rebuilds from a clean checkout (``make signoff``, ``make handoff``).

The design is **not signed off**. The slice and the level engine pass their
whole sign-off, and the top's is OPEN on its mutant figure, as listed below.
The release goes on from these routed layouts.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

==================== ============ ============ ===================================================
level                verdict      run commit   open or failed
==================== ============ ============ ===================================================
``hmp_slice``        PASS         ``6dffe4b``  none
``hmp_level_engine`` PASS         ``0146848``  none
``hmp_top``          OPEN         ``839e2af``  mutants (83.3% against 85%), pending
==================== ============ ============ ===================================================

The level engine's run used the layout that every later commit rebuilds
unchanged (its stages report unchanged inputs). Each level's figures are in
``runs/signoff.csv`` and its excerpt in ``runs/signoff/``.

Measured figures
~~~~~~~~~~~~~~~~

============================== ================= ==================== ===================
figure                         ``hmp_slice``     ``hmp_level_engine`` ``hmp_top``
============================== ================= ==================== ===================
die                            84.46 x 105.3 um  160.38 x 183.6 um    360.72 x 231.12 um
die area (goal)                8,893 (9,200) um2 29,446 (30,500) um2  83,370 (86,000) um2
setup, SS ``func``             +43.2 ps          +24.9 ps             +13.2 ps
hold, FF ``func``              +19.1 ps          +8.0 ps              +14.5 ps
static drop, worst rail        0.46%             0.43%                1.97%
lines and branches covered     100%, 100%        100%, 100%           98.9%, 98.0%
mutants caught (own and extra) 93.3%             86.7%                83.3%
============================== ================= ==================== ===================

Flat timing across the three levels with their extracted parasitics
(``make flat-timing``): ``func`` +15.0 ps at SS and +7.2 ps of hold at FF,
``shift`` +731.6 ps at SS and +7.2 ps of hold at FF. The drop of each
partition added to the top's drop at its pins is at most 2.42% of the
supply (``scripts/ir_sum.py``, limit 3%). The scan shift passes
through all 24 chains of the routed netlists, and the latency simulation
gives 8 cycles at each of the 8 banks against 9.

Release bars
~~~~~~~~~~~~

``signoff run --release`` applies the release bars, under which an open item
fails. It was not run at the level engine and the top, because the mutant
figure of the design's own bench, which binds at a release, is 76.7% at the
level engine and 83.3% at the top, against 85%. The open items and their
causes are in the README and ``signoff/pending``.

Hand-off and trial
~~~~~~~~~~~~~~~~~~

``make handoff`` gathered the views of all three levels from the layouts of
commit ``839e2af`` into ``build/handoff/`` and read each back: 11 views a
level (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF and the
constraints of both modes). A fresh clone with an empty build folder ran
``.ci/run``, the README's test command, in 1,186 s at commit ``10d2c42``.
The hand-off target was not run from a fresh clone, because it needs the
whole flow of every level first (about an hour and a half).

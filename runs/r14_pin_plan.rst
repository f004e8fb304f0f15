r14: the pin plan
=================

Up to release 1.0 the pin placer put every pin within a span of its edge,
so the order of the bits within a bus came out of each run, and the chip
could not route the passing bus, the lanes or the peak-detector stream
without crossing every wire at the block's edge. Every pin of every level
now has a fixed place from its level's plan (``flow/LEVEL.pins.tcl``, rules
in ``doc/floorplan.rst``, "Pin plan"), and the floorplan check holds every
pin to it. All three levels went through the flow again, from commit
``ba7a06b`` to ``045cb81``.

Cause and fix
-------------

The first layouts with the plan showed seven problems, each fixed before
the next run.

- The slice's bank ports now sit above the SRAMs in index order, and the
  tree's branch buffer at the north end of the slice, a ``BUFx4``, also
  clocked two SRAMs 57 and 100 um south of it. Its leaves came 64 ps after
  the mean, so four port registers got a clock buffer of their own, which
  the sign-off found 52 ps late or, fed higher up the branch, 71 ps early
  (``clocks``, ``port_skew``). A branch buffer that drives an SRAM clock is
  now a ``BUFx12``, and no port register is late any more.
- Lanes 1 and 2 at two M7 tracks a pin filled the north band above the north
  slices to 112% at global route, and the router left 1,807 faults. They now
  take three tracks.
- With lanes 0 and 1 side by side at two M5 tracks, the routed-layout repair
  put about 1,800 hold buffers for the lanes into the same band and left 649
  router faults. The slice's lane now takes four tracks at the west end of
  its north edge, so the two lanes spread over 54 um.
- Flat timing missed by 39.4 ps from ``pd_ready`` into the formatter. The
  sessions read the top's constraints before the parasitics, so the port
  budgets counted from a register 62 ps after the flat mean. The sessions
  now read the constraints again with the parasitics (-14.3 ps). The rest
  was the top's port buffer and hold buffer on ``pd_ready``, 75 ps at SS
  where the level engine's budget allowed 50, so its share is now 60%
  (+25.9 ps).
- The top's ``pd_data[207]`` missed setup by 7.5 to 14.4 ps, depending on
  the run's clock balance: the level engine's view gives 730 ps from its
  clock pin to the pin, and the top adds its port buffer, 45 ps, where the
  engine's budget allowed 50 ps of wire for both. The ``pd_*`` outputs of
  the level engine now take 60% as well.
- In the slice's first whole sign-off on these pins, one register stood
  24.9 um from its leaf buffer and had 83 ps of clock slew at TT against
  60 (``clocks``). The slice's routed-layout repair now gives the registers
  more than 20 um from their leaf a buffer of their own (22 groups), where
  it took 25 um before.
- The enable buffer at the level engine's ``scan_en`` pin is legalized into
  the channel 60 um from the pin, and as a ``BUFx4`` it left 283 ps of slew
  at the pin against 235. Placed in the centre fence it pushed the engine's
  clock chain off its pin and cost 24 ps of setup, so the routed-layout
  repair grows both enable buffers of the engine to ``BUFx12f`` in place.

Figures
-------

The flow's figures are from the final stage of each level (SS setup and FF
hold in ``func``, on the level's own constraints and extracted wires) and
global routing's final congestion report (its total, in tracks over
capacity).
"Before" is the layout of commit ``0f0cb1e`` (release 1.0), built again
from a clean folder with the same tools, whose flat timing equals the
recorded figures exactly.

==================== ===================== =============== ===============
level                figure                before          after
==================== ===================== =============== ===============
``hmp_slice``        setup, SS             +38.3 ps        +40.0 ps
``hmp_slice``        hold, FF              +18.6 ps        +17.5 ps
``hmp_slice``        overflow, global      516             496
``hmp_slice``        router faults         0               0
``hmp_level_engine`` setup, SS             +27.2 ps        +17.7 ps
``hmp_level_engine`` hold, FF              +9.5 ps         +9.8 ps
``hmp_level_engine`` overflow, global      754             3,161
``hmp_level_engine`` router faults         0               0
``hmp_top``          setup, SS             +11.5 ps        +36.2 ps
``hmp_top``          hold, FF              +15.1 ps        +14.5 ps
``hmp_top``          overflow, global      9               25
``hmp_top``          router faults         0               0
``hmp_top``          hold buffers, repair  973             1,839
flat, ``func``       setup SS, hold FF     +15.0, +7.2 ps  +12.3, +9.8 ps
flat, ``shift``      setup SS, hold FF     +731.6, +7.2 ps +738.2, +9.8 ps
==================== ===================== =============== ===============

"After" is the layout of commit ``045cb81``. The level engine's worst path
now runs from ``lreq0_ready``, whose pin moved 37 um east with the request
ports, into the share blocks' pending registers. Its north edge carries all
920 pins on M5, and global routing leaves four times the overflow there,
which detailed routing clears. The top's routed-layout repair needs about
twice the hold buffers, because lanes 0 and 3 and the passing bus reach
their registers over shorter wires. The worst flat hold path is inside
``u_level`` (``u_fine`` entry 20 into entry 19). Sign-off figures of these
layouts, LVS included, are in ``runs/signoff/`` and the README.

Checks of the plan
------------------

``make check-layout-LEVEL`` compares every pin with its plan on the routed
layouts: 454 pins of the slice, 1,196 of the level engine and 1,450 of the
top, none away from its place. ``make check-pins-negative`` swaps
``fe_data[3]`` and ``fe_data[4]`` of the placed slice and the check fails
on both pins. ``doc/pins.rst`` (``make pin-order``) shows every bus in index
order, the two request ports of the level engine interleaved as planned.

Not checked: the chip-level routes to the pins, and the routing cost of the
other choice for the mirrored lanes, which was reasoned (``doc/floorplan.rst``)
and not run.

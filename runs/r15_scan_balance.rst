r15: scan chains balanced for test time
=======================================

Up to release 1.1 every partition had four chains and the top three of
its own, split by region. The tester shifts the 24 chains together, so a
pattern load took as many shift cycles as the longest chain, the level
engine's 9,615 flops, while the 23 chains of ``clk`` hold 56,304 flops, a
mean of 2,448. The chains are now shared among the levels by count: two in
each slice, fourteen in the level engine and one at the top, the only split
whose longest chain stays within 1.2 times the mean (``doc/floorplan.rst``,
"Scan"). The top's scan ports and pins are unchanged. The slice's scan ports
became ``[1:0]`` and the level engine's ``[13:0]`` (commit ``e5b0a77``), and
every level went through the flow again, up to commit ``fa561c9``.

Cause and fix
-------------

The chain counts followed from the flop counts of the stitched netlists
(3,986 a slice, 38,457 in the level engine, 1,903 in the top), not from the
chain lengths of the former split, which are a quarter of them. Twelve
chains in the level engine and three at the top would have left the
longest at 3,205 flops, 1.31 times the mean.

The first layouts with the new chains needed three fixes.

- The level engine's worst path, from ``lreq0_ready`` into the shares'
  pending registers, came out 2.6 ps short at the flow's final, where
  global routing had estimated +17.4 ps. Repair after the tree and at global
  route now keeps 25 ps (``setup_margin``), and the routed-layout repair
  sizes for setup first when a level sets ``eco_setup_margin``. Setup of
  the routed engine alone only moved from -2.6 to -2.2 ps in three rounds;
  with the margin upstream the final is +5.2 ps, and sign-off's slack check
  read +7.3 ps on that layout.
- At the top, repair put a ``BUFx3`` and a ``BUFx12f`` behind the ``BUFx6f``
  port buffer of nearly every bit of lanes 1 and 2, 298 repair buffers in
  the band above the north-west slice's lane pins (x 28 to 52 um, 451
  cells), against 170 in release 1.1. The routed-layout repair added its
  1,808 hold buffers and left 734 router faults, nearly all of them within
  x 30 to 60 um and y 210 to 231 um, the most crowded window at x 38.8 to
  40.5 um and y 229.0 to 230.4 um, where more nets than tracks remained.

  The slice's new layout reads about 15 ps less clock latency, so its lane
  pins need about 10 ps more setup in its view, which the long lane 1 pays.
  Lanes 1 and 2 now have ``BUFx12f`` port buffers, repair adds 118 buffers
  in that part of the band, and the top routes with no fault.
- The level engine's first whole sign-off, in a fresh clone of commit
  ``bf8104d``, failed one item::

      FAIL  electrical   12 of 13 items passed, 754 s
              fail port_buffers: 1 ports meet logic with no buffer or pad between: lret2_addr[3]

  The repair after the tree, with its larger setup margin, had taken the
  pin's buffer away and left the port net on an ``AO32`` and a slew buffer.
  The routed-layout repair now puts a ``BUFx4`` beside the pin of every
  input that reaches a cell other than a buffer or an inverter (commit
  ``fa561c9``): ``lret2_addr[3]`` and ``test_mode`` in the level engine,
  ``scan_en`` and ``test_mode`` in the slice. ``electrical`` then passed on
  the engine (13 of 13), and no timing figure of the flow moved.

Figures
-------

"Before" is release 1.1, the fresh clone of commit ``045cb81``; "after" is
the fresh clone of commit ``fa561c9`` (release 1.2). Slack and hold are
sign-off's, at SS and FF; flat timing is ``make flat-timing``; hold buffers
are those inserted by the repairs after the tree, at global route and on
the routed layout; overflow is global routing's final total in tracks over
capacity.

==================== ============================= ==================== ====================
level                figure                        before (1.1)         after (1.2)
==================== ============================= ==================== ====================
``hmp_slice``        chains of ``clk``, flops      4 x 996 or 997       2 x 1,993
``hmp_level_engine`` chains of ``clk``, flops      4 x 9,614 or 9,615   14 x 2,746 or 2,747
``hmp_top``          own chains of ``clk``, flops  288, 1,327, 288      1,903
all                  shift cycles per pattern load 9,615                2,747
``hmp_slice``        setup SS, hold FF, ``func``   +46.5, +17.0 ps      +50.1, +7.6 ps
``hmp_slice``        setup SS, hold FF, ``shift``  +3,709.5, +17.0 ps   +3,710.8, +7.6 ps
``hmp_level_engine`` setup SS, hold FF, ``func``   +3.3, +9.6 ps        +7.1, +8.8 ps
``hmp_level_engine`` setup SS, hold FF, ``shift``  +3,603.3, +9.6 ps    +3,626.1, +8.8 ps
``hmp_top``          setup SS, hold FF, ``func``   +33.4, +14.0 ps      +55.2, +13.6 ps
``hmp_top``          setup SS, hold FF, ``shift``  +741.9, +14.0 ps     +752.6, +13.6 ps
flat                 setup SS, hold FF, ``func``   +12.3, +9.8 ps       +35.8, +8.0 ps
flat                 setup SS, hold FF, ``shift``  +738.2, +9.8 ps      +749.8, +8.0 ps
``hmp_slice``        hold buffers                  4,191                3,741
``hmp_level_engine`` hold buffers                  11,109               16,031
``hmp_top``          hold buffers                  2,010                2,260
``hmp_slice``        overflow, global              496                  520
``hmp_level_engine`` overflow, global              3,161                1,414
``hmp_top``          overflow, global              25                   4
every level          router faults                 0                    0
every level          LVS                           clean                clean
``hmp_slice``        die area, placed cells        8,893 um2, 15,309    8,888 um2, 14,785
``hmp_level_engine`` die area, placed cells        29,446 um2, 118,310  29,353 um2, 123,959
``hmp_top``          die area, placed cells        83,370 um2, 13,537   83,282 um2, 14,092
``hmp_slice``        static drop, worst rail       0.46%                0.78%
all                  drop summed, worst            2.19%                2.62%
==================== ============================= ==================== ====================

The slice's own drop rose from 0.46% to 0.78% of the supply and the summed
drop at ``u_slice3`` to 2.62%, both within their limits (1.0% and 3%).
Its cause was not studied. The slice's hold at FF fell from +17.0 to
+7.6 ps, on a scan link inside ``u_pair_adder`` that flat timing reads at
+8.0 ps.

The level engine inserts about 5,000 more hold buffers after the tree.
Fourteen strips are narrower than the leaf clusters of the clock tree, so
the chains, stitched anew by leaf buffer, cross from one leaf to another
more often (26,591 of 38,457 links within one leaf, against 31,559 with
four chains), and hold repair buffers the crossings.

Checks of the chains
--------------------

``make check-layout-LEVEL`` on the routed layouts counts 2 of 2 planned
chains in the slice (1,993 flops each), 14 of 14 in the level engine
(2,746 and 2,747) and chains 21 (1,903) and 23 (38) at the top, every chain
of ``clk`` within 2,937 flops. ``make check-chains-negative`` moves 1,044
flops of the placed slice's chain 1 into chain 0, and the check fails on
the limit and on the balance::

    FAIL chain 0 on clk holds 3037 flops, over the limit of 2937
    FAIL chains on clk are unbalanced: 3037 949

``make scan-shift-hmp_top`` shifts all 24 chains of the routed netlists and
measures the chains of ``clk`` through the partitions::

    structure bound: longest 2747 flops (chain 3), mean 2448.0 of chains 0:22, ratio 1.122 of at most 1.2, 2747 cycles per pattern load
    SHIFT PASS 24 chains, 3003 cycles

The copy with two chains crossed still fails (``--break``, in CI), and so
does a copy of the placed slice with half of a run of chain 1 moved into
chain 0, on the bound (``--unbalance``, in CI)::

    structure bound: chain 0 holds 2989 flops, 1.500 times the mean 1993.0 of chains 0:1, over 1.2

Not checked: the tester's own pattern count and load time, which depend on
the chip's ATPG, and a leaf-aware split of the level engine's chains,
which was reasoned above and not run.

Release 1.0
===========

Release 1.0 hands the block to chip integration as the GDS and the views of
``hmp_top`` with those of its partitions, ``hmp_slice`` and
``hmp_level_engine`` (``doc/integration.rst``). It is built from the layouts
of commit ``839e2af``, with the RTL frozen at commit ``f9d9d6e``, and every
view rebuilds from a clean checkout (``make signoff``, ``make handoff``).

The design is **not signed off**. The slice and the level engine pass their
whole sign-off, and the top's is OPEN on its mutant figure, as listed below.
The release goes on from these routed layouts.

Sign-off verdicts
-----------------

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
----------------

=============================== ================= ================= =================
figure                          ``hmp_slice``     ``hmp_level_engine`` ``hmp_top``
=============================== ================= ================= =================
die                             84.46 x 105.3 um  160.38 x 183.6 um 360.72 x 231.12 um
die area (goal)                 8,893 (9,200) um2 29,446 (30,500) um2 83,370 (86,000) um2
setup, SS ``func``              +43.2 ps          +24.9 ps          +13.2 ps
hold, FF ``func``               +19.1 ps          +8.0 ps           +14.5 ps
static drop, worst rail         0.46%             0.43%             1.97%
lines and branches covered      100%, 100%        100%, 100%        98.9%, 98.0%
mutants caught (own and extra)  93.3%             86.7%             83.3%
=============================== ================= ================= =================

Flat timing across the three levels with their extracted parasitics
(``make flat-timing``): ``func`` +15.0 ps at SS and +7.2 ps of hold at FF,
``shift`` +731.6 ps at SS and +7.2 ps of hold at FF. The drop of each
partition added to the top's drop at its pins is at most 2.42% of the
supply (``scripts/ir_sum.py``, limit 3%). The scan shift passes
through all 24 chains of the routed netlists, and the latency simulation
gives 8 cycles at each of the 8 banks against 9.

Release bars
------------

``signoff run --release`` applies the release bars, under which an open item
fails. It was not run at the level engine and the top, because the mutant
figure of the design's own bench, which binds at a release, is 76.7% at the
level engine and 83.3% at the top, against 85%. The open items and their
causes are in the README and ``signoff/pending``.

Hand-off and trial
------------------

``make handoff`` gathered the views of all three levels from the layouts of
commit ``839e2af`` into ``build/handoff/`` and read each back: 11 views a
level (GDS, LEF, Liberty at SS, TT and FF, routed netlist, SPEF and the
constraints of both modes). A fresh clone with an empty build folder ran
``.ci/run``, the README's test command, in 1,186 s at commit ``10d2c42``.
The hand-off target was not run from a fresh clone, because it needs the
whole flow of every level first (about an hour and a half).

r17: outlines held at release 1.2
=================================

Each partition's core used to follow its synthesized area, so a smaller
netlist moved the die and every pin planned from it. Release 1.2 made both
partitions one site narrower than release 1.1, and 834 top pins moved. The
next release is expected to shrink the netlists and must still hand over
the outlines and pins of release 1.2. Every level's die, core, rows and
signal pins are therefore committed in ``flow/LEVEL.outline.tcl``, written
by ``scripts/outline_reference.py`` from the floorplan DEFs of a fresh
build of ``fa561c9``. The floorplan stages take the die from these files,
and the floorplan check compares the die, the core and every pin with them
(``doc/floorplan.rst``, "Outlines").

Cause and fix
-------------

The floorplan check also failed the level engine's placed layout, which CI
therefore did not check. The window allowed the target utilization plus
0.12, and the engine's layout reached 0.704 against a bound of 0.70 (0.702
in release 1.1). The area was measured at the floorplan, after the scan
stage and after placement. The scan stage's swap of every ``DFFHQN`` flop
for its ``SDFH`` twin adds 0.097 of the engine's core and 0.033 of the
slice's. Flops make up two thirds of the cell area in both, but beside its
SRAMs the slice's cells fill only a fifth of its core. Placement repair adds 0.028 and 0.006. The
release's outlines are held, so the cause is not removed. The check now
measures the swap in the placed layout and allows 0.04 of the core for
repair, and the engine passes::

    utilization 0.704 placed: target 0.58 at the floorplan, scan swap +0.097, placement +0.027 of 0.04 allowed
    utilization 0.559 placed: target 0.52 at the floorplan, scan swap +0.033, placement +0.005 of 0.04 allowed

CI runs the engine through placement with the check (``ci-place-engine``).

Figures
-------

The floorplan, power grid, scan and placement stages of every level were
run again at 4 threads with the held outlines. Each DEF is byte for byte
the same as in the build of ``fa561c9``, so the DIEAREA, ROW, PINS and
COMPONENTS sections, the SRAM places and the top's partition places all
match. The top was built from the release's partition abstracts.

==================================== ===================== =====================
figure                               before                after
==================================== ===================== =====================
outline of a partition               synthesized area at   held, release 1.2
                                     the target
engine's placed layout, check        FAIL (0.704 over      pass (bound 0.717)
                                     0.70)
slice's placed layout, upper bound   0.64                  0.593
pins checked against the outline     none                  450, 1,216 and 1,450,
                                                           none away
engine's synthesis, floorplan,       not in CI             12, 2, under 1, 4 and
power grid, scan and placement, 4                          29 s (47 s)
threads
``ci-place-engine`` from an empty    not in CI             42 s
build
``ci-place`` from an empty build     not measured          8 s
==================================== ===================== =====================

The check passes on the placed and routed layouts of ``fa561c9`` at every
level. ``make check-outline-negative`` widens a copy of the placed slice by
one site and places its pins again by the plan. The plan check passes it
and the outline check fails::

    die grown east by 54 to 84456
    pin plan: 450 pins checked, 0 away from their places
    FAIL die (0.000 0.000 84.456 105.300) differs from the outline (0.000 0.000 84.402 105.300)
    FAIL pin clk is on M4 (84.372 101.808 84.456 101.832), the outline has it on M4 (84.318 101.808 84.402 101.832) at the right edge
    FAIL 305 more pins away from the outline
    outline: die, core and 450 pins checked, 315 pins away from it

Not checked: the whole ``make ci``, which holds 14 cores, was not run, so
the new job's effect on the CI time is estimated at under a minute in one
of three slots. The clock tree, routing and sign-off stages were not run
again. No smaller netlist was put through the flow, since the RTL is
unchanged, so the held outline is shown only on the netlists of
``fa561c9``.

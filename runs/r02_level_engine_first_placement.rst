Level engine, first placement
=============================

The first level engine kept a 24-word 2x2 share per quarter, separate
8-deep 4x4 and 8x8 merge queues per quarter, a four-region read-back buffer
and one picker over all of them. It synthesized to 77,882 cells (33,395
registers), four times the plan's 18,000 and over the 54,000 that the size
check allows a partition planned at 36,000.

Placed at SS in ``func`` it missed by 75.7 ps (TNS -54.1 ns). All 63
failing registers were one class of path, from the share's pairing state
into the merge-queue entries, 21 to 26 gates deep. Repair pushed
utilization to 70.9%, past the floorplan check's bound. Its own unit bench
also showed ``lhold`` rising with every lane in step, so the sustained rate
was missed, and a deadlock when the share's head histogram waited for a word
stuck behind a hold.

Decided: restructure the level engine. The pairing buffers themselves
serve as the merge queues, the share never holds behind an incomplete head,
and the merge path gets a register stage.

=================== =========== ===========
figure              first       target
=================== =========== ===========
cells               77,882      under 54,000
registers           33,395
WNS at SS           -75.7 ps    within 50 ps of 0
hold cycles in step 2,315       0
=================== =========== ===========

Partitions to GDS
=================

The first pass of the slice and the level engine through the clock tree,
routing, repair on the extracted layout, fill and the GDS merge, each signed
off by a whole ``signoff run``. The flow is ``flow/cts.tcl``,
``flow/route.tcl``, ``flow/eco.tcl`` (slice) and ``flow/final.tcl``, with
both corners loaded from the tree on.

Causes and fixes, in the order they were met:

- Hold repair after the tree put 32,656 buffers into the level engine (+11.9%
  of area, 82% utilization), 27,445 of its 28,072 hold endpoints within
  12 ps being scan inputs. The chains had been stitched by position before
  the tree, so neighbours hung on different leaves and their hold check saw
  the on-chip variation of most of the tree. Restitching each chain by leaf
  after the tree (``flow/scan_order.tcl``) left 2,271 such endpoints, and
  the stage now inserts about 6,900 hold buffers.
- The SRAMs were taken onto the nearest leaf net at first, which for some
  was behind another clock gate, so sign-off's equivalence and RTL checks
  failed on their clock pins and the workload failed on the netlist. They
  now join the net above a leaf of their own branch.
- Every gate-level run failed at the first edge on RTL assertions that
  judged a random start state. The checks now begin at the first reset. A
  first version used a synthesis-only switch, which the design check
  rejects.
- The level engine missed by 80 ps on ``lreq0_ready`` into the shares'
  pending flags and by 65 ps on the formatter's capture gate, clocked
  214 ps ahead of its registers, from ``pd_ready``. The ready input now
  keeps 750 ps in the engine, since the top launches it from a register
  (``doc/constraints.rst``), and the capture gate opens ahead of
  ``pd_ready`` with ``load`` selecting the data.
- The slice's clocks check failed on port registers 60 to 80 ps from the
  mean arrival, because the tree's free branch is deeper than its gated
  ones. Late port registers now get a light buffer of their own from the
  net up their branch that brings them nearest the mean.
- Two M4 spacing faults sat where the stacked SRAMs abutted, under the pins
  along the upper one's south edge. The stack keeps two rows apart now.
- With M6 left to the top the slice's hold moved by up to 25 ps from
  estimate to extraction, and three runs ended 4 to 14 ps short at FF. A
  repair stage on the extracted routed layout closes it.

=========================== =================== =====================
figure (own flow, extracted) ``hmp_slice``        ``hmp_level_engine``
=========================== =================== =====================
setup slack, SS             +35.1 ps            +24.5 ps
hold slack, FF              +20.0 ps            +2.8 ps
router violations           0                   0
cell area                   5,369 um2           22,411 um2
utilization                 62%                 77%
hold buffers of the tree    2,712 then 91       32,656 then 6,930
=========================== =================== =====================

The first hold-buffer figures are from a margin of 12 ps and the second
from the current margins (25 ps in the slice, 10 ps in the level engine),
so the slice's drop owes part of its size to the chains and part to the
margin. The sign-off figures of each level are in ``runs/signoff/`` and in
``runs/signoff.csv``. Not run on the partitions: flat timing with the top,
which ``make flat-timing`` does once the top is routed.

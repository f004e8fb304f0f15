Top to GDS and flat timing
==========================

The top was taken from the partitions' routed views through the clock
tree, routing, fill and the GDS merge with the partitions' own GDS, and
then timed flat with every level's routed netlist and extracted parasitics
(``scripts/flat_timing.tcl``).

Causes and fixes, in the order they were met:

- The first views had been written from placed partitions, whose LEF left
  M3 and M4 open over them. Routed partitions block M1 to M6, and the top's
  global route then failed with 51,216 tracks of overflow. The slices now
  route their signals up to M5 and leave M6 to the top, but for their
  supply straps and clock wires, which their LEF keeps as obstructions.
- The tree builder balanced the top's registers against the partitions'
  insertion (432 ps in the level engine, 358 ps in a slice) with long
  wires. The register tree ran from the west strip back along the middle
  channel, and at FF the top's return registers were clocked 200 ps after
  the slices' registers (hold -200 ps). The clock now runs through buffer
  chains to each partition pin and each fence (``flow/clock_balance.tcl``),
  trimmed until the groups meet within about 20 ps at SS.
- Legalization after the repair of the tree moved cells by up to 466 um.
  Port buffers stand at the pins, many of them over a partition, so the top
  buffers no ports now, since most of them meet a partition pin. The next
  run, which also dropped the global-route reserve, moved nothing.
- The placement's bus repeaters stood out of order along the channel, so
  one bit ran about twice its length. They are removed after the tree and
  laid again by repair.
- With the middle channel at 11.6 um the detailed router left 84,776
  violations, most of them M6 shorts along the channel. At 23.2 um, twice
  the plain channel limit, and with the bus and lanes free to use M4 to M7,
  the top routes with 18 violations, all in the supply grid over
  ``u_slice2`` (V6 cuts of two M6-to-M7 connections on one spot, and two
  M6 spacings to the slice's straps).
- Repair on the extracted layout helped the slice but not the top: each
  round's hold buffers rerouted thousands of nets, and setup fell from
  -166 ps to -739 ps in three rounds. The top runs no such round.

=============================== =========================== ==========================
figure                          first routed top            this run
=============================== =========================== ==========================
middle channel                  11.6 um                     23.2 um
die                             475.2 x 227.1 um            474.6 x 238.7 um
router violations               84,776                      18 (supply grid)
setup, SS (own flow)            not extracted               -219.5 ps, TNS -12.3 ns
hold, FF (own flow)             not extracted               +7.0 ps
=============================== =========================== ==========================

Flat timing across the levels, the same build:

========= ======= ========================== ==========
mode      corner  setup                      hold
========= ======= ========================== ==========
func      SS      -234.7 ps, TNS -31.8 ns    +14.1 ps
func      FF      +60.2 ps                   -13.1 ps
shift     SS      +562.0 ps                  +14.1 ps
shift     FF      +792.3 ps                  -13.1 ps
========= ======= ========================== ==========

The worst setup paths run from the top's request queue into the slices'
inlet clock gates and registers, and along the passing bus, whose 470 um
take about 20 two-drive repeaters (900 ps) and whose strips differ in clock
arrival by up to 144 ps after extraction. The fast-corner hold misses are
the ``depth_out`` ports (129 of them), whose east-strip registers are
clocked ahead of the mean arrival of the whole design. Flat timing counts
the level engine's 38,000 registers in that mean, the top's own timing does
not. Not done: repeater sizing for the bus, trimming the chains on the
extracted layout, and the supply-grid faults over ``u_slice2``.

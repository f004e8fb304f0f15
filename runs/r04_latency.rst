Level-engine latency at every bank
==================================

``scripts/latency_check.sh`` builds ``tests/hmp_latency_tb.sv`` with the
simulator and streams four rows on one lane at a time, so that no request
waits for another, then 24 rows on every lane in step. It counts each
``ADD`` and ``RD`` from the cycle the level engine's request register is
loaded to the cycle its return-in register takes the word.

::

    LATENCY bank 0 max 8 over 128 returns
    ...
    LATENCY bank 7 max 8 over 128 returns
    QUEUE top request queues high-water mark 2 of 4 entries
    LATENCY PASS

Every bank returns within 8 cycles, one inside the bound of 9, as the
latency table of the specification gives for a request that meets the
bank's write slot. Under the in-step workload no bank received two
crossbar requests within four cycles.

The check was seen to fail on a bad input: ``+delay_returns=2`` adds two
cycles to every measured return in the bench's own bookkeeping, and the run
ends with ``LATENCY FAIL: 8 errors`` and exit status 1.

The queue figure covers the top's two request queues only. The level
engine's pending merge operations wait in its pairing entries, which the
check does not count.

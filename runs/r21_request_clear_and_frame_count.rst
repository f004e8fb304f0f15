r21: the ring's request after both resets and the frame count at a core reset
=============================================================================

Two faults of release 1.5's top, both brought in by its mends of the ring
reset and of the frame count. Both change RTL of the routed top, so
release 1.6 lays the top out anew from the mended RTL (commit
``e91a79c``), with the partitions of release 1.5 unchanged.

The request after both resets
-----------------------------

Release 1.5 gave the ring's request the registered ring reset alone, so a
request that was high when ``ring_rst_n`` fell cleared on the second rising
``ring_clk`` edge after the fall, up to 20 ns later. With both resets at
their minimum lengths and falling together, that is after the end of a
16-cycle ``rst_n``. The core's request synchronizer is never cleared, so a
request still high at ``clk`` edge 2 after release was applied at edge 4 as
an update in flight, and the core copied the shadow, which has no reset.
From power-up with the request and the ring logic's reset register at 1,
the shadow's random bits became the rows code of frame 0. The same holds for
an update whose request the core has not yet copied when both resets fall.

``rtl/hmp_ring.sv`` now lets the request read the synchronizer output as
well as the registered reset. It clears on the first rising ``ring_clk``
edge after the fall, or on the second when the fall comes inside the setup
window of the first. The request is one register, so such a fall leaves it
whole, cleared or still high. An update on the first edge still sets it,
because the update term, the ring and the shadow read the registered reset
alone, and the edge after clears it, so that update stays applied whole.
With the request low one ``ring_clk`` period and a setup window after the
fall, the core reads it low at edge 2 after release whenever ``ring_rst_n``
falls no more than 7 ``clk`` cycles after ``rst_n``, and the reset table
now states that bound.

The frame count at a core reset
-------------------------------

Release 1.5 counted frames from the level engine's valid gated by the port
gate's register alone, without the reset synchronizer output that drops
``pd_valid`` at once. A ``pd_eof`` beat offered with ``pd_ready`` high in
the ``clk`` cycle in which ``rst_n`` fell was counted although the port did
not accept it, and a capture at the next edge, which the core's logic still
makes because its reset takes hold two edges after the fall, reported it.

``rtl/hmp_config.sv`` now takes each beat that the port accepts
(``pd_valid`` with the synchronizer output, ``pd_ready`` and ``pd_eof``)
into one register. The count adds it one edge later and the capture adds it
at once, so the capture edge and the count of a status are as before for
every beat that the port accepts. A fall inside the setup window of the
beat's edge leaves the register, and with it the 16-bit count, whole.
``rtl/hmp_reset.sv`` loses ``count_pd_valid``.

Tests
-----

=================================== ================================== ===========
run                                 on the RTL of ``b5934a5``          after the
                                                                       mends
=================================== ================================== ===========
reset bench ``powerup`` (ports      BENCH FAIL: frame 0 ended after 8  BENCH PASS
alone, 12 points)                   rows after both resets, rst_n 0.14
                                    ns after an update of shadow
                                    100000 (every point)
reset bench ``eof_reset``           BENCH FAIL: frames completed read  BENCH PASS
                                    1 after rst_n fell between clk
                                    edges C-2 and C-1, expected the 0
                                    pd_eof beats accepted before C
                                    (that point alone)
reset bench ``both``                BENCH FAIL at 0.3 ns after the     BENCH PASS
                                    update edge: frame 9 used 8 rows
window runs ``powerup``, seeds 1    WINDOW FAIL: configuration 00000   WINDOW PASS
and 5                               after both resets from a waiting
                                    request, expected the 256-row code
                                    31
window runs ``ring``, the request   WINDOW FAIL when the request and   WINDOW PASS
high at the edge after the update   ``ring_reset_n`` both resolve to 1
window runs ``core``                n/a (the ``pd_eof`` register is    WINDOW PASS
                                    new)
=================================== ================================== ===========

The first version of ``powerup`` deposited the waiting request into the
ring's registers by name. The top's first sign-off run of this release
failed its mutants check on it, because that check builds the benches
against a flattened copy of the design ("Can't find definition of
'u_ring'"). The reset bench now reaches that state through its ports: an
update of 8 or 16 rows, with ``rst_n`` falling before the core's copy can
take hold and ``ring_rst_n`` 0.5 ns later. The deposit from an unknown
start stays in the four-state window runs, which see the design's
hierarchy. The window runs were tried on ``b5934a5`` with a copy of the
bench that does not name the ``pd_eof`` register, which that commit lacks.

The same run failed its ``levels`` check: the level engine's run then at
hand had started before the RTL change, and a partition's run records
every file of ``rtl/`` and the top's bench ("changed since:
rtl/hmp_config.sv, rtl/hmp_reset.sv, rtl/hmp_ring.sv, rtl/hmp_top.sv"), so
both partitions were signed off again after the mends, with the same
layouts and figures.

The new layout of the top
-------------------------

The top was built again from synthesis with the flow, outline, pins and
fences of release 1.5. It holds one register more (the accepted end of
frame) and drops the gate of ``count_pd_valid``. Its chain 21 holds 1,913
flops.

::

    hold buffers in each database: cts 280 groute 280 route 280 eco 280
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    chains on clk: 1 of 1 planned, lengths 1913, longest 1913 of at most 2937
    SHIFT PASS 24 chains, 3009 cycles

==================================== ================= =================
figure                               release 1.5 top   release 1.6 top
==================================== ================= =================
placed cells, own                    12,265            11,996
cell area, own                       1,688.3 um2       1,651.0 um2
hold cells                           291               280
global-route overflow after the tree 1                 2
setup, SS ``func``                   +80.9 ps          +86.8 ps
hold, FF ``func``                    +8.5 ps           +11.4 ps
static drop, worst rail              1.82%             1.82%
power, with partitions               144.58 mW         144.35 mW
flat setup, SS ``func``              +46.3 ps          +46.3 ps
flat hold, FF (both modes)           +8.1 ps           +8.1 ps
mutants, all                         83.3%             83.3%
==================================== ================= =================

The overflow stays within its target of 2.1 tracks. The mutants leave the
same five survivors as in release 1.5, none in the changed logic.

Not run or not shown: both resets with ``ring_rst_n`` other than 0.5 ns
after ``rst_n`` (the bound of 7 cycles rests on the derivation); a
``ring_rst_n`` fall inside the setup window of the first edge in the
power-up window runs (the closest seed is 0.63 ns from it); the power-up
state from an unknown start outside the four-state window runs, which
sign-off's coverage and mutant checks do not count; a ``pd_eof`` beat
offered with ``pd_ready`` raised at other cycles than C-1.5.

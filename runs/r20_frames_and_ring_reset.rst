r20: frame configurations across lanes and the ring reset, top laid out anew
============================================================================

Two faults of the top's configuration logic were found after release 1.4,
both in the base RTL and in ECO 1's top. Both change RTL of the routed top,
so release 1.5 lays the top out anew from RTL that holds ECO 1's change and
both mends, with the partitions of release 1.4 unchanged.

Frame configurations
--------------------

The top kept two frame configurations by parity, and a slice's start
counted as a new frame when its ``stat_frame`` changed to a parity other
than that of the last new frame. A lane may run two frame starts ahead of
another: lane 0 takes frame 0 and row 0 of frame 1 (an even row, which
needs no output) while lanes 1 to 3 are idle. The later starts of frame 0
on lanes 1 to 3 then looked like the start of frame 2, so the top wrote the
configuration register of that moment into the entry that frame 0 was
still using. With an update to 16 rows between the two, quarters 1 to 3 ran
frame 0 as 16 rows, the last histogram of frame 0 left without ``pd_eof``,
and frame 1's rows were summed into frame 0.

``rtl/hmp_config.sv`` now counts each slice's frame starts modulo 4 and
takes a start as a new frame only when that slice has started as many
frames as the leader. The reach needed is two: a lane cannot finish frame
``N+1`` before frame ``N`` has left, because its next-frame histograms wait
and its quarter is held, so at most frames ``N`` and ``N+1`` are in use and
the level engine's frame parity tells them apart. The top bench's monitor
``tests/hmp_tb_frame_monitor.sv`` checks that premise at the ports in every
run of the top's extra bench (no lane more than two frame starts beyond the
frames whose ``pd_eof`` beat was accepted).

The ring reset
--------------

``ring_rst_n`` clears the ring's reset synchronizer at once, and the ring's
update term, request and ring register read that output directly. A fall
inside the setup window of an update edge could leave the request set and
the six shadow flops with a mix of old and new bits (rows codes 7 and 8
give 15), which the core then copied and kept through the ring reset.
``rtl/hmp_ring.sv`` now takes the ring logic's reset from a register after
the synchronizer, so the terms change only at ``ring_clk`` edges. An update
on the first edge after the fall is applied whole, the first shift or
update after release comes on edge 4 (3 before), and the host rule that
``cfg_update`` be low when ``ring_rst_n`` falls is gone. The same reading
found the core's frame count fed through ``pd_valid``, which the core's
reset synchronizer output gates at once; the count now reads the level
engine's valid and the port gate's register (``rtl/hmp_reset.sv``).

Tests
-----

==================================== ============================== ==========================
test                                 on the RTL before the mends    on the mended RTL
==================================== ============================== ==========================
``hmp_tb +test=ahead`` (lane 0       BENCH FAIL: ``pd_eof`` missing BENCH PASS, 2,688
ahead), ``+ahead_lane=1``            on the last histogram of frame histograms, 3 frames
                                     0 (x 31, y 0)
``make ci-reset-window``, ring       WINDOW FAIL: the ring's        WINDOW PASS: shadow and
                                     registers read update x and    configuration 8, either
                                     ``ring_reset_n`` x             resolution
``make ci-reset-window``, core       WINDOW FAIL: the frame count   WINDOW PASS
                                     reads ``pd_valid`` x
``+test=ahead +start_bound=1``       n/a                            BENCH FAIL (negative run
                                                                    of the frame monitor)
==================================== ============================== ==========================

The four-state runs (``tests/hmp_reset_window_tb.sv``) model a fall inside
the setup window as an unknown at the synchronizer's output around the
edge, and fail where a register other than a retiming stage reads an
unknown term. A retiming stage that samples the unknown is set to 0 in one
pass and 1 in the other. Because an RTL ``if`` on an unknown takes its
else branch, the run on the old RTL fails on the terms and never shows the
mixed code itself.

The new layout of the top
-------------------------

The top was built again from synthesis, with the flow, outline, pins and
fences of release 1.4 and the partitions' views unchanged (their stage
hashes held, since a partition's synthesis now reads only its own design
file's RTL). It carries nine more registers for the frame counts (eight
bits of the slices' counts and two of the leader's, where one parity bit
stood), the ring logic's reset register and shadow bit 5. Every spare of
the top is free. Global routing after the tree leaves one gcell edge one
track over its capacity, with free tracks.

::

    hold buffers in each database: cts 291 groute 291 route 291 eco 291
    chains on clk: 1 of 1 planned, lengths 1912, longest 1912 of at most 2937
    chains on ring_clk: 1 of 1 planned, lengths 40, longest 40
    SHIFT PASS 24 chains, 3009 cycles
    SIGNOFF OPEN hmp_top (not signed off): 28 passed; open: mutants
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

==================================== ================= =================
figure                               release 1.4 top   release 1.5 top
==================================== ================= =================
placed cells, own                    11,789            12,265
cell area, own                       1,642.1 um2       1,688.3 um2
hold cells                           276               291
global-route overflow after the tree 3                 1
setup, SS ``func``                   +64.3 ps          +80.9 ps
hold, FF ``func``                    +11.5 ps          +8.5 ps
static drop, worst rail              1.82%             1.82%
power, with partitions               144.51 mW         144.58 mW
flat setup, SS ``func``              +38.5 ps          +46.3 ps
flat hold, FF (both modes)           +8.1 ps           +8.1 ps
chain 23                             38 (39 with ECO)  40
mutants, all                         83.3%             83.3%
==================================== ================= =================

The overflow target missed in release 1.4 (3 against 2) is met with the
new placement, so its pending row is gone. The mutants leave the same five
survivors as in release 1.4, none in the changed logic, so the top stays
open on that figure alone.

Not run or not shown: a reset inside a synchronizer's window goes either
way only in the four-state runs' model, never in the zero-delay reset
bench, which allows both outcomes there; run ``ahead`` covers one order of
frame starts; the bench that failed on the old RTL shows the ring reset's
fault through unknown terms, not through a mixed rows code.

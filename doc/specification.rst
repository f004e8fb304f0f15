Specification
=============

Chaldene-HMP is the histogram merge pyramid of a stacked SPAD direct
time-of-flight depth sensor's logic die. The sensor has 256 columns, and its
front end builds a 64-bin histogram for each pixel. This block shifts each
pixel histogram by its 4-bit time offset and sums the histograms into 2x2,
4x4 and 8x8 region histograms for dim regions. Every sum saturates at 16
bits. It is built in ASAP7 at 1.0 GHz from four ingress slices, one level
engine and the top's own logic, with 16 SRAM macros.

The ports, registers and all observable behaviour are defined in
``interface.rst``. This document gives the structure, the derivation of the
main sizes and margins, the clocking and the floorplan.

Structure
---------

========================= =============================== ===================== ===================================================
level                     instances                       cells, plan           contents
========================= =============================== ===================== ===================================================
``hmp_slice``             ``u_slice0`` to ``u_slice3``    19,000 each           alignment crossbar, pair adder, two banks with
                                                                                their read-add-write units and local queues
``hmp_level_engine``      ``u_level``                     18,000                4x4 and 8x8 pair merges, level sequencer with
                                                                                slot flags, request picker, output formatter
``hmp_top``               top                             14,000 own            request queues and scheduler, return and hold
                                                                                registers, ring controller and configuration,
                                                                                passing-bus stages, reset and clock root
========================= =============================== ===================== ===================================================

The slices and the level engine are hardened partitions. The top instantiates
them without parameter overrides.

``MERGE_LANES`` in ``hmp_pkg`` is the number of bins that each slice's
crossbar and pair adder handle per cycle and the number of 16-bit saturating
adders in each read-add-write unit. It is 8. A lane then accepts one beat per
cycle, and the block takes 32 bins per cycle, one 256-column row every 512
cycles. The value 8 is the largest that the plan accepts (4 to 8). The
measured sizes differ from the plan's estimates in both directions and are
given in `Area and outline`_.

Data flow
---------

Each lane carries one column quarter. Within a quarter the pixels of a column
pair arrive beat by beat, A0, B0, A1, B1 to A7, B7, so a pair takes 16 beats
and a row 512.

1. The alignment crossbar keeps the last two beats of each pixel of the pair.
   Output beat ``k`` of a pixel with offset ``o`` takes input bins ``8k-o``
   to ``8k+7-o``, which lie in input beats ``k-2`` to ``k``. Bins below the
   offset become zero and bins moved past bin 63 are dropped.
2. The pair adder adds the aligned beats of A and B into 2x1 word ``k``, one
   word every two cycles.
3. Word ``k`` of column pair ``p`` goes to bank ``(k+p) mod 2`` of the
   slice, so each bank receives one word every four cycles. Even rows write
   it, odd rows add it to the stored word, write the finished 2x2 word back
   in place and return it to the level engine.
4. The level engine adds the finished words of column pairs ``2i`` and
   ``2i+1`` into a 4x2 word and sends it through the top's crossbar to the
   4x4 slot: a write on the first row pair of the 4x4 band, an add on the
   second. The returned 4x4 words of regions ``2l`` and ``2l+1`` are paired
   the same way into the 8x8 slot.
5. The output formatter sends each finished 2x2 histogram from the returned
   words. Finished 4x4 and 8x8 histograms stay in their slots and are read
   back as soon as the last add of their band has returned.

A 4x4 or 8x8 region never spans two quarters, so each quarter's levels are
independent. This is what lets a stalled lane hold only its own quarter.

Banks
-----

A bank is two ``fakeram_256x64`` side by side behind ``hmp_sram_256x64``,
forming a 128-bit word of eight bins. The kit's behavioural model ORs a write
into the old word, so the project keeps its own model with a true overwrite
(``tb/models/fakeram_256x64.v``) and uses it in every simulation and as the
sign-off macro model. The macros have a typical-only timing view, so every
figure that rests on them is an estimate, and timing derates them by 10%.

Bank words
~~~~~~~~~~

========== ============================================================= =============
words      use                                                           count
========== ============================================================= =============
0 to 127   2x2 words of the slice's 32 column pairs                      32 x 8 / 2
128 to 191 4x4 region ``x`` at word ``128+x``                            64 x 8 / 8
192 to 223 8x8 region ``x`` at word ``192+x``                            32 x 8 / 8
224 to 255 spare                                                         32
========== ============================================================= =============

A quarter holds 16 4x4 regions and 8 8x8 regions of one band at a time, so
the block holds 64 4x4 and 32 8x8 regions of eight words each, spread over
the eight banks. Word ``k`` of 4x4 region ``x`` is in bank
``(x + k + 2*floor(x/16)) mod 8`` and of 8x8 region ``x`` in bank
``(x + k + 2*floor(x/8)) mod 8``. The eight words of a region are in eight
different banks. The quarter term shifts the four quarters' simultaneous
words of the same region index two banks apart, so four quarters in step
never meet on a bank.

Read-slot budget
~~~~~~~~~~~~~~~~

A bank reads every other cycle, so it has 0.5 read slots per cycle. The
scheduler gives the crossbar at most one slot in four cycles (0.25 per
cycle), so local traffic always keeps the rest. Use per bank and cycle with
eight lanes:

======================== =========== ================= ============ =======
row                      local 2x2   crossbar merges   read-back    total
======================== =========== ================= ============ =======
even                     0.25        0                 up to 0.1875 0.4375
``4k+1``                 0.25        0.125             0            0.375
``8m+3``, ``8m+7``       0.25        0.1875            0            0.4375
======================== =========== ================= ============ =======

The local figure is one word per bank every four cycles. A merge row sends
4 quarters x 16 regions x 8 words = 512 4x4 operations over 8 banks in 512
cycles (0.125), and rows ``8m+3`` and ``8m+7`` add 4 x 8 x 8 = 256 8x8
operations (0.0625). The even row after an 8x8 band reads back 512 4x4 and
256 8x8 words, 96 per bank in 512 cycles (0.1875). The crossbar share stays
below its 0.25 in every row, and the total below 0.5.

The two level-engine request ports carry at most two requests per cycle,
which is also the crossbar's limit of eight banks at one request in four
cycles. The 768 read-back words of the busiest even row take 384 cycles at
that rate, inside the row's 512.

Output bandwidth
~~~~~~~~~~~~~~~~

One output beat is two words. A quarter returns one 2x2 word every two
cycles in its odd rows, so four quarters fill the output at one beat per
cycle. Over eight rows the output carries 2,048 2x2 beats, 512 4x4 beats and
128 8x8 beats in 4,096 cycles, 66% of its capacity. The 4x4 and 8x8
histograms therefore leave in the even rows, and the formatter gives a
finished 2x2 histogram the output first unless a merge write is waiting for
an unread slot.

Latency and the hazard window
-----------------------------

A level-engine ``ADD`` or ``RD`` returns within 9 cycles without
contention, at every bank. Every bank has the same pipeline, and no far bank
gets an extra station.

================================ ====== ========================== ================================
register                         cycle  place                      floorplan
================================ ====== ========================== ================================
request out                      0      level engine               north edge, middle column
request queue and scheduler      1      top                        top's region
bank inlet                       2      slice                      inner edge, north end
SRAM address captured            3, 4   bank                       along the inner edge
read data with sum               4, 5   bank                       along the inner edge
slice return out                 5, 6   slice                      inner edge, north end
return register                  6, 7   top                        top's region
return in                        7, 8   level engine               north edge, middle column
================================ ====== ========================== ================================

The extra cycle comes when cycle 3 is the bank's write slot. The worst case
is 8 cycles, one inside the bound. The level engine's hazard window is nine
cycles deep: a region's read-back is issued only after all eight of its adds
have returned, and a slot is written again only after all eight read-back
words have returned, so no level-engine operation depends on a word still in
flight. Within a bank, operations on one address take effect in read-slot
order, and the read-add-write unit forwards the word of the previous read
slot, whose write is the only one still pending when the next read happens
(write slot three cycles after the read, next read two cycles after it).

Queues, holds and frames
------------------------

Each quarter's merge operations wait in the pairing entries that made
them, and each quarter has its own request slot, one cycle in two on one of
the two ports. In its slot a quarter may send any pending operation whose
bank is free, so lanes out of step by a few cycles do not block each other.
A quarter needs at most 0.375 requests per cycle (4x4 operations at 0.25
and 8x8 operations at 0.125 in rows ``8m+3`` and ``8m+7``, or 192 read-back
words in the 512 cycles after an 8x8 band), against the slot's 0.5. A
write that waits for an unread slot is passed over and never holds back a
read-back.

The second entry of each of the top's two-entry request queues is never
used, so ``lreq0_ready`` and ``lreq1_ready`` stay high. The proof is by
induction over the cycles after reset, when the queues, the scheduler's
bank history and the engine's bank mirror are all empty. Suppose that up
to cycle ``t`` every request has been granted in the first cycle it stood
at the head of its queue. Then the engine's ports were always ready, and
every choice of the picker became a request in the next cycle and reached
the head one cycle later, so a head in cycle ``t`` was chosen in cycle
``t-3``. The bank mirror keeps a chosen bank out of the next three cycles'
choices, so the same bank was chosen in cycle ``t-7`` or earlier and granted
in cycle ``t-4`` or earlier, outside the scheduler's three-cycle window. A
head of the other port in cycle ``t`` was chosen in the same cycle, and port
1 chooses around the slice of port 0's choice, so the two heads are in
different slices. The head is therefore granted in cycle ``t``. A request
enters the second entry only when it arrives while the head is not granted,
which never happens. The picker's rules for a port that is not ready (the
clash with a waiting request, the repeated quarter and the busy banks of
waiting and just-taken requests) therefore act only in the level engine's
own testbench, which drives ``lreqN_ready`` itself, and no traffic at the
top's ports can reach them or the update of the second entry.

The same result is also proven by model checking on the top's RTL, together
with the hold path of the picker's port 1. None of the conditions below
holds in any cycle after reset:

=========== ========================================== ==================================
name        condition                                  logic that it would exercise
=========== ========================================== ==================================
queue tail  ``tail_valid`` of either request queue     the update of the second entry
port ready  ``lreq0_ready`` or ``lreq1_ready`` low     the picker's rules for a port that
                                                       is not ready
held tag    port 1 shows ``req_valid`` after an edge   the hold path of ``req_tag``
            at which ``advance[1]`` was low, with
            ``req_tag[3]`` high
=========== ========================================== ==================================

The hold path of ``req_tag`` matters only in the last case, because a
ready port that does not advance drops ``req_valid``, and the next advance
loads ``req_tag`` again. The model takes ``rst_n`` low for the first 16
cycles and every later reset at least 16 cycles long, and ``scan_en`` and
``test_mode`` low (``interface.rst``, "Clocks and resets" and "Scan and
test"). Every other port is free in every cycle. The SRAM read data, the
ring's request and shadow, and every input of the request picker from the
merge units, the sequencer and the shares (entry flags, banks, regions and
read-back blocks) are also free in every cycle. Each of these only adds
behaviour, so the proof holds for the design. Clock gates become clock
enables, which keeps their behaviour, and ``rst_n`` is sampled once per
cycle.

``make formal-proofs`` (``formal.mk``, tasks ``queue_pdr`` and ``queue_bad``
of ``tests/formal/hmp_covers.sby``) runs SymbiYosys with the Yosys slang
frontend and the PDR engine of ABC. At the RTL of commit ``79209dc`` the
three conditions were proven unreachable in 229 s. With the third condition
flipped to a request whose tag was just loaded, the same check finds a
counterexample in step 25, as it must. The searches for the other
conditions of the sign-off's surviving mutants are recorded in
``runs/r12_formal_covers.rst``.

The formatter keeps an output share of four histogram blocks for each
quarter, which holds both the quarter's 2x2 histograms and its read-back
histograms, so the order within a quarter comes from the share. It raises
a quarter's ``hold`` before the share can overflow from returns already on
their way. A held slice
stops its local operations, its local queues fill and its lane's ready
falls, while crossbar requests still reach its banks. The other quarters go
on.

Histograms carry their frame's parity. A quarter's histograms of the next
frame wait until the current frame's ``pd_eof`` beat has been accepted, so
the quarter that runs ahead is held by its full share. A lane therefore
runs at most two frame starts ahead of another. The configuration is
chosen once per frame, at the first lane's frame start, which the top tells
by counting each slice's frame starts, and each quarter takes it at its own
first beat of that frame.

Clocks and resets
-----------------

============== ============== ============================ ======================
clock          port           functional (``func``)        scan shift (``shift``)
============== ============== ============================ ======================
``clk``        ``clk``        1.000 ns                     10.000 ns
``ring_clk``   ``ring_clk``   10.000 ns, asynchronous      10.000 ns
============== ============== ============================ ======================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Timing
is signed off at SS (0.63 V, 100 C) with maximum RC and at FF with minimum
RC, with 5% on-chip variation on cells and nets and 10% on the SRAMs.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in the top. Apart from the port gates
below and two single-bit registers, the logic takes each reset from a
register after its synchronizer, so the reset changes only at an edge of
its clock. The ring's update request also reads the ring reset's
synchronizer output, so that it clears on the first ``ring_clk`` edge after
``ring_rst_n`` falls, and the frame count takes each ``pd_eof`` beat that
the gated port accepts through one register. Each of the two is left whole
by a reset that falls inside its setup window. The core reset reaches every
register as a synchronous reset at the same depth, because ASAP7 has no scan
flop with an asynchronous reset. The lane ready and output valid ports are
gated by the synchronizer output, and the gate opens one cycle after the
partitions have left reset. Every clock-gate enable is ORed with the reset,
so gated registers clear too. ``interface.rst`` gives what each reset alone
does and its minimum length.

The crossings between ``clk`` and ``ring_clk`` are the request and
acknowledge of the ring update, each through ``hmp_sync``, and the shadow
and captured status, which are held stable by the handshake while the other
side copies them. Nothing else crosses.

The core clock tree is rooted in the top's region and feeds the partitions'
clock pins, which sit near their bank ports. Clock gates with a test enable,
SRAMs and synchronizers stand behind the wrappers ``hmp_clock_gate``,
``hmp_sram_256x64`` and ``hmp_sync``.

Test
----

Every register except the synchronizers is a scan flop on a chain. Spare
scan flops (``spare_``) are on no chain while their clocks are tied, and
one that an ECO clocks joins a chain. There are 24 chains:
two in each slice instance, fourteen in the level engine and two in the top,
one of which holds the ring registers on ``ring_clk``. The chains of ``clk``
are balanced so that the longest holds at most 1.2 times their mean flop
count, since the tester shifts all chains together. No chain mixes clocks.
Scan flops are swapped in after the floorplan and stitched by location after
a first global placement.

Power
-----

Partitions carry M1 and M2 rails with M5 and M6 straps and have their supply
pins on M6. The top routes signals up to M7 and has an M8 and M9 mesh joined
to the partitions' M6. Static IR drop is limited to 3% per rail in all,
shared out as 1.0% in each partition and 2.0% at the top, because the drops
of the two levels add. Each SRAM counts as 3 mW.

Area and outline
----------------

The cell counts of the first synthesis at ``MERGE_LANES`` = 8, with every
register kept, are far from the plan's estimates, and the parameter is
already at its largest accepted value, so nothing could bring them nearer.
Nothing was added or removed to approach the estimates.

==================== ============ ============ ===============================
level                plan         synthesis    main contents
==================== ============ ============ ===============================
``hmp_slice``        19,000       9,688        3,986 registers, 4 SRAMs
``hmp_level_engine`` 18,000       87,044       about 38,000 registers
``hmp_top`` own      14,000       5,920        1,929 registers
whole block          108,000      131,716      4 slices, engine and top
==================== ============ ============ ===============================

The level engine is storage-bound. Its output format needs each histogram
complete before it leaves, so every quarter keeps an output share of four
histogram blocks (32 words, 4,096 bits): in step the quarter served last
waits 12 cycles for its turn while the next histogram fills, and a hold
must leave room for the 8 returns already on their way. Each quarter also
keeps two sets of eight 4x4 pairing entries and two sets of eight 8x8
pairing entries, which hold a pair's first words until the partner arrives
and then serve as the queue of pending operations. These come to 32,768
bits for the four quarters before any control, against the plan's
estimate of 18,000 cells for the whole engine.

The outline follows from the partitions. A slice is 84.4 x 105.3 um: two
SRAMs stacked (84 um) with their halo and 18 um of room for the pins of its
inner edge set its height, and its width follows from the area at 52%.
The slices stand at the corners of the die and the level engine in the
middle column between them, 160.1 um wide and as tall as its area at 58%
needs (183.3 um), with the top's region above it. Channels and bands of at
most 12 um then give a die of 360.3 x 231.1 um, 83,282 um2 and 1.56:1,
within the goals of at most 86,000 um2 and an aspect of 1.4 to 1.6
(``floorplan.rst``).

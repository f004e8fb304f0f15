Formal covers for the top's surviving mutants
=============================================

The top's sign-off (``build/signoff/hmp_top``) caught 25 of its 30 drawn
mutants against a bar of 26, and three rounds of simulation runs had not
caught the other five. This run took a different route. For each survivor
the condition under which the mutant changes a register was written as a
cover on the unmutated RTL, and SymbiYosys searched for it from reset over
the top's ports. The RTL is that of commit ``79209dc``, unchanged since
``0f0cb1e``.

======= =============================================== ==================================================
mutant  change                                          condition in ``hmp_mutant_conditions.sv``
======= =============================================== ==================================================
2       ``~grant[port]`` stuck at 1 in the request      ``tail_granted``, a queue's second entry is valid
        queue's ``tail_valid_next``                     while its port is granted
10      ``req_tag[3]`` of picker port 1 stuck at 0 on   ``tag_changed``, port 1 shows ``req_valid`` after
        the hold path                                   an edge without ``advance[1]``, with tag bit 3
                                                        high
23      bit 7 of the last arrival OR of quarter 3,      ``region7_changed``, port 3 brings a word of
        4x4 region 7, stuck at 1                        region 7 while bit 7 is clear in this cycle's
                                                        arrivals and in ``finished4[3][7]``
29      ``!coarse_add[e]`` inverted in                  ``entry33_decides``, 8x8 entry 33 is ready while
        ``coarse_blocked``, entry 33                    its slot's flag is set and nothing else blocks
                                                        quarter 2
30      bit 7 of port 1's word in the arrival OR of     ``region15_changed``, port 1 brings a word of
        quarter 3, 4x4 region 15, inverted              region 15 while no other port brings its word 7
                                                        and bit 7 of ``finished4[3][15]`` is clear
======= =============================================== ==================================================

The mutants were located in the sign-off's mutated netlist
(``build/signoff/hmp_top/mutants/mutated.v``): 10 acts on port 1, 23 on the
last of the four arrival steps (return port 3), 30 on the second (return
port 1), and 29 on the term of entry 33. The change of mutant 10 is
overwritten at the next advance unless the port holds a valid request, so
its condition includes ``req_valid``.

Model
-----

``tests/formal/hmp_formal.sv`` instantiates ``hmp_top`` with every port
free, and ``tests/formal/hmp_formal_checks.v`` holds ``rst_n`` low for the
first 16 cycles and every later reset for at least 16, and ``scan_en`` and
``test_mode`` low, as ``interface.rst`` requires. The conditions are bound
into ``hmp_top``, so that the same module also serves the main bench in
simulation. Memories are mapped to registers and the clock gates become
clock enables (``formalff -declockgate``), both exact. The SRAM read data
and the ring's request and shadow are free. The queue tasks also free
every input of the request picker that comes from the rest of the level
engine, and the engine task frees the level engine's return ports instead.
Freeing a signal only adds behaviour, so a proof holds for the design,
while a trace found with a free signal counts only once simulation shows
it.

Results
-------

``make -f Makefile -f formal.mk -j2 formal-covers`` ran the tasks of
``tests/formal/hmp_covers.sby`` into ``build/formal`` with two at a time,
and ``reach_deep``, added to the list afterwards, ran alone through its own
target. ``make formal-covers`` then printed the table below from the logs
(``tests/formal/formal_table.py``) and passed. A step is one ``clk`` cycle
from the start of reset, and the depth is the last step checked in full.

=========== ============================== ================ ========================= ========= ======
task        property                       mode, engine     result                    depth     time
=========== ============================== ================ ========================= ========= ======
queue_pdr   ``tail_valid`` low,            prove, ABC PDR   proven                    all       229 s
            ``lreqN_ready`` high, no
            ``tag_changed``
queue_bad   as queue_pdr, with the held    prove, ABC PDR   counterexample, as it     25        114 s
            tag flipped to a freshly                        must
            loaded one
queue_kind  as queue_pdr                   prove, smtbmc    undecided, induction      base 23   901 s
                                           with yices       did not close
queue_whole as queue_pdr, picker inputs    prove, ABC PDR   undecided at the time     none      1801 s
            not freed                                       limit
engine      ``region7_changed``,           cover, smtbmc    all three reached         22, 22,   196 s
            ``region15_changed``,          with yices                                 25
            ``entry33_decides``, returns
            free
reach       the five conditions and a      cover, smtbmc    lane beat reached in 22,  62        1801 s
            first lane beat                with yices       the five undecided
reach_deep  the five conditions            bmc, ABC BMC3    undecided, no             63        1801 s
                                                            counterexample
=========== ============================== ================ ========================= ========= ======

Conditions 2 and 10 are unreachable from the top's ports, and the proof now
stands in ``doc/specification.rst``, "Queues, holds and frames", next to
the hand proof of the queue tail. No test can catch these two mutants.

The other three were not reached from reset within the time limits, and
cannot be at these depths, since a lane accepts at most one beat per
cycle. A 4x4 add returns only after the lane's row 3, at least 1,792
accepted beats on lane 3 for region 7 and 2,048 for region 15. Entry 33 can
meet a set flag only after the 8x8 adds of a whole band have returned,
after row 7 (at least 3,648 beats on lane 2). The engine task shows that
each condition follows from some sequence of returns, so none of the covers
is vacuous.

Replay in simulation
--------------------

``make formal-replay`` builds the main bench with Verilator, with the
``tests/formal/hmp_cover_monitor.sv`` bound in, runs ``+test=workload`` and
fails unless the conditions of 23 and 30 are reached. Its binary was then
run with each of the twelve plusargs of the main bench (logs in
``build/formal/replay``), and every run passed.

=========================== ============================== ==============================
watch                       runs that reach it             first cycle
=========================== ============================== ==============================
``region7_changed`` (23)    12 of 12                       2,371 in workload, 1,930 in idle
``region15_changed`` (30)   11 of 12, not r2               2,626 in workload
mask of 23 complete early   1 (stalls)                     20,572
mask of 30 complete early   7                              3,485 in random, seed 3
word 7 add waits for 8x8    0
room after words 0 to 6
a 4x4 or 8x8 write waits    0
for an unread slot
``entry33_decides`` (29)    0
``tail_granted``,           0
``tag_changed``
=========================== ============================== ==============================

So the conditions of 23 and 30 are reached in every run, and so is the
early completion of the mutated mask, and still no run fails. The change is
masked downstream. The read-back that follows an early completion reads
word 7 after its add, because both go to the same bank and address and the
picker gives a quarter's 4x4 adds priority over its read-back. A read-back
could only pass the add while the add waits for room in its 8x8 pairing
entry after words 0 to 6 have returned, which no run showed. The likeliest
way there is an 8x8 operation held in that entry by a write that waits for
an unread slot, which is also what mutant 29 needs, and no run and no
search reached a waiting write. A directed run built from these traces
would therefore catch nothing, and none was added to the main bench.

Mutant figure and open items
----------------------------

With the main bench unchanged, ``signoff run signoff/hmp_top.toml --only
bench,mutants -j 2 --out build/signoff/formal_mut`` passed the bench (16 of
16 items) and left the figure where it was::

    OPEN  mutants      1 of 2 items passed, 1394 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

The survivors are 2, 10, 23, 29 and 30 as before, and control mutant 95
(``u_coarse.write[9]`` stuck at 0 in the logic of ``parity``) survives too,
within that draw's bar at 95%.

- Mutants 23, 29 and 30 stay open. Catching 29 needs traffic that makes an
  8x8 write wait for an unread slot, and 23 and 30 most likely need the
  same, which neither three rounds of simulation nor this search produced.
- Mutants 2 and 10 still count as survivors in the sign-off, whose own
  equivalence proof does not finish on the whole top. The proof above shows
  that no traffic at the top's ports can tell them from the design.
- k-induction with yices (queue_kind) and PDR without freeing the picker's
  inputs (queue_whole) stayed undecided, and only the PDR proof with the
  picker's inputs free stands.
- The table script (``tests/formal/formal_table.py``) was seen to fail
  when SymbiYosys ran from the wrong folder and left no logs (``FORMAL
  FAIL queue_pdr: missing`` for every task).
- ``formal.mk`` is not yet included by the Makefile. Until it is, the
  targets run with ``make -f Makefile -f formal.mk``.

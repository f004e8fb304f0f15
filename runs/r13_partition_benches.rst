Partition benches as main benches
=================================

A release counts each level's main bench alone in the mutant figure. Up to
this run both partitions named the top's bench (``tb/hmp_tb.sv``, top
``hmp_tb``) as their main bench. That bench never lowers ``lreq0_ready`` or
``lreq1_ready`` (``doc/specification.rst``, "Queues, holds and frames"), so
it cannot reach the level engine's rules for a port that is not ready,
although the engine is handed off as a block with that interface. Each
partition's own bench is now its main bench in ``designs/<level>.json``,
and the top's bench is an ``[[extra_bench]]`` in ``signoff/<level>.toml``,
where it still counts for coverage and mutants outside a release.

A partition bench qualifies when it drives the partition's whole boundary,
checks every output against the expected behaviour and keeps the bench
rules of the sign-off (the clock period from ``+period_ns``, the reset at
its level, a watchdog, all runs under 40 s together, no output judged
before reset has acted). Both benches already kept these rules on the
RTL, and the gate-level runs below show them from random starts as well.
The changes below close what the benches lacked at the boundary, and are
marked "new".

Level engine bench
------------------

``tests/hmp_level_engine_tb.sv`` contains a model of the four slices behind
the engine's ports. It computes the expected histograms from the 2x2 words
that it feeds in, summed in the order of the hardware as
``model/hmp_model.py`` sums them, so that saturation matches.

=========================== ==============================================================
input                       stimulus
=========================== ==============================================================
``rst_n``                   low for 8 cycles at the start, and four more times in
                            mid-traffic in one run
``lretS_*``                 the slice model with two banks per slice, alternate read
                            slots, a crossbar inlet and four-entry local queues that stop
                            while the slice is held, returning 3 cycles after the slot
                            (new: noise on every field while ``lretS_valid`` is low)
``lreq0_ready``,            high, or high in a given share of cycles, drawn for each port
``lreq1_ready``             and cycle
``pd_ready``                high, high in a given share of cycles, or held for bursts of
                            up to a given length (bursts new)
``scan_in``                 random in every cycle (new)
``scan_en``, ``test_mode``  held low, as ``[[inserted]]`` holds them at gate level
=========================== ==============================================================

=========================== ==============================================================
output                      check
=========================== ==============================================================
``pd_*``                    every histogram against the expected sums, with its label,
                            its order within the quarter, ``pd_last`` on the fourth beat
                            and ``pd_eof`` on the frame's last histogram alone, and 84
                            histograms per row in each frame. The output holds while
                            ``pd_ready`` is low.
``lreqN_*``                 no two requests to one bank within four cycles, nor to one
                            slice in one cycle. Merge requests by address, operation, tag
                            and data (data new). Read-back requests to a coarse slot,
                            with tag bits 8:5 zero and bits 2:0 the word (new). A request
                            that is not taken stays on its port unchanged (new).
``lhold``                   holds the slice in the model, and stays low while the lanes
                            are in step
``lreqN_valid``,            low from the second cycle of a reset on (new)
``pd_valid``, ``lhold``
=========================== ==============================================================

The bench takes frames of up to 256 rows, where it stopped at 64 before.
It does not check ``scan_out``, which the RTL ties low and the routed
netlist drives from its chains, nor the exact cycle in which ``lhold``
rises, which the interface bounds but does not fix.

================================================================ ===============================================
run                                                              purpose
================================================================ ===============================================
``+frames=2``                                                    lanes in step, two frames of 16 rows (first
                                                                 run, so the power workload)
``+late=0 +late_cycles=300 +resets=4``                           quarter 0 late, four resets in mid-traffic
``+ready=60 +stall=10 +seed=2``                                  output and lane stalls
``+saturate=1 +ready=85 +seed=3 +late=3 +late_cycles=2100``      saturating sums, quarter 3 four rows late
``+port_ready=70 +seed=5``                                       request ports not ready in 30% of cycles
``+port_ready=90 +seed=3``                                       the same at 10%
``+port_ready=50 +seed=7``                                       the same at 50%
``+rows=136 +frames=1 +ready=90 +seed=11``                       4x4 region rows past 32 (new)
``+ready=60 +ready_burst=200 +port_ready=80 +seed=4``            long output stalls with ports not ready (new)
================================================================ ===============================================

Slice bench
-----------

``tests/hmp_slice_tb.sv`` computes each pixel pair's shifted and saturated
sum as ``model/hmp_model.py`` does, keeps the contents of both banks and
expects every return with all of its fields.

=========================== ==============================================================
input                       stimulus
=========================== ==============================================================
``rst_n``                   low for 16 cycles at the start, and in ``forward`` once more
                            while a bank 0 read is between its slot and its return
``fe_*``                    random pixels and offsets, gaps in traffic and a flipped
                            ``fe_sof`` on about one beat in 500 from the third row on
                            (new: noise on the fields while ``fe_valid`` is low)
``hold``                    toggled at random in ``traffic``, lowered for single cycles
                            in ``forward``
``ctl_rows``                the entry of ``stat_frame``'s parity, as the top keeps it,
                            with a random code in the entry that no frame uses (new)
``sreq_*``                  at most one request per bank in four cycles. ``WR``, ``ADD``
                            and ``RD`` on upper words in ``traffic``, operations in the
                            read slots around a local operation on the same word in
                            ``forward`` (new: noise on the fields while ``sreq_valid``
                            is low)
``scan_in``                 random in every cycle (new)
``scan_en``, ``test_mode``  held low
=========================== ==============================================================

=========================== ==============================================================
output                      check
=========================== ==============================================================
``sret_*``                  every field of every return against the bank model, in order
                            for each bank (and source, in ``traffic``), with none
                            unexpected and none missing at the end
``stat_frame``,             cycle by cycle, one register after the beat that was taken
``stat_sof_err``            (new, only counted before)
``fe_ready``                known after reset, and a row taken at full rate in 512 cycles
``fe_ready``,               low from the second cycle of a reset on (new)
``sret_valid``,
``stat_frame``,
``stat_sof_err``
=========================== ==============================================================

``ctl_rows`` was held at 0 before, so every frame had 8 rows. Frames now
follow a list of row codes (``+ctl_rows=``, default ``0,1,0``). The bench
does not check ``scan_out``, nor ``fe_ready`` cycle by cycle, because it
keeps no model of the credit count.

================================================ ===================================================
run                                              purpose
================================================ ===================================================
``+test=traffic +seed=1``                        frames of 8, 16 and 8 rows with crossbar traffic
                                                 (first run, so the power workload)
``+test=traffic +seed=2 +ctl_rows=31,0``         a frame of 256 rows, then one of 8 (new)
``+test=forward``                                forwarding between operations in consecutive
                                                 read slots, which the top never makes
================================================ ===================================================

New checks seen to fail
-----------------------

Each new check was run against a perturbed copy of the RTL in a scratch
folder outside the repository, with the bench built as the sign-off builds
it. ``rtl/`` itself was not changed.

================================ ============================================== ===========================================================
check                            perturbation                                   first message
================================ ============================================== ===========================================================
slice, ``stat_sof_err``          one more register on ``stat_sof_err``          ``stat_sof_err 0, want 1`` (``traffic``)
slice, ``stat_frame``            one more register before the toggle            ``stat_frame 0, want 1`` (``forward``)
slice, reset                     ``stat_frame`` left out of the reset           ``status output not cleared by reset`` (``forward``)
slice, ``ctl_rows``              bit 4 of the row code ignored                  ``bank 0 return ..., expected ...`` (in
                                                                                ``+ctl_rows=31,0`` alone)
engine, merge data               bit 0 of the request data inverted             ``port 0 merge request 0 of level 1 quarter 0 region 0
                                                                                word 0: data ..., want ...``
engine, read-back tag            tag bit 8 set on ``RD``                        ``port 1 read-back of bank 2 word 144: tag 020, want
                                                                                word 0``
engine, waiting request          a request not taken kept in one phase only     ``port 1 request withdrawn or changed before it was
                                                                                taken``
engine, reset                    ``pd_valid`` left out of the reset             ``outputs in reset: lreq valid 00, pd_valid 1, lhold
                                                                                0000``
================================ ============================================== ===========================================================

Figures
-------

The runs were made from the repository root, on the working tree of this
change over commit ``0f0cb1e``:

.. code-block:: text

    signoff run signoff/hmp_level_engine.toml --only bench,mutants,coverage -j 2 --out build/signoff/rel_le
    signoff run signoff/hmp_slice.toml --only bench,mutants,coverage -j 2 --out build/signoff/rel_slice

The same command with ``--release`` stops at once (``SIGNOFF ERROR: a
release runs every check: drop --only``, exit 2), and no whole sign-off was
run. The release figure was therefore read twice. The whole run's notes
give it (for example ``all: 86.7% by the design's own bench alone, which is
what binds at a release``). A copy of each configuration without its
``[[extra_bench]]``, kept outside the repository and run from the root
with ``--out build/signoff/rel_le_main`` and
``build/signoff/rel_slice_main``, gave the same figures.

==================== =================== ===================== ===================== =====================
level                figure              release (main bench)  whole (with the       before (top's bench
                                                               top's bench)          as main, release)
==================== =================== ===================== ===================== =====================
``hmp_level_engine`` mutants, all        86.7% (26 of 30)      86.7% (26 of 30)      76.7%
``hmp_level_engine`` mutants, control    90.0% (18 of 20)      95.0% (19 of 20)      80.0%
``hmp_level_engine`` lines, branches     100%, 100%            100%, 100%            99.7%, 98.6%
``hmp_slice``        mutants, all        93.3% (28 of 30)      93.3% (28 of 30)      93.3%
``hmp_slice``        mutants, control    95.0% (19 of 20)      95.0% (19 of 20)      90.0%
``hmp_slice``        lines, branches     100%, 100%            100%, 100%            100%, 100%
==================== =================== ===================== ===================== =====================

The bars are 26 of 30 over all modules and 14 of 20 in control logic, so
both partitions meet the release bar with their own bench. The "before"
column holds the notes of each partition's last whole sign-off
(``build/signoff/<level>/report.json``, excerpted in ``runs/signoff/``).
All runs of the main bench took 5.0 s on the RTL at the level engine and
0.8 s at the slice (the bench check's ``rtl_simulation_s``).

Gate-level runs
---------------

The gate-level check ran the new main benches on the synthesised and final
netlists in ``build/``, from three random starts and from all ones:

.. code-block:: text

    signoff run signoff/hmp_level_engine.toml --only gatesim -j 2 --out build/signoff/rel_le_gatesim
    signoff run signoff/hmp_slice.toml --only gatesim -j 2 --out build/signoff/rel_slice_gatesim

================== ========= =========== ============= ================================
level              runs      verdict     longest run   sum of runs
================== ========= =========== ============= ================================
level engine       72        all pass    39.1 s        744 s (check 866 s at ``-j 2``)
slice              24        all pass    4.5 s         33 s (check 79 s at ``-j 2``)
================== ========= =========== ============= ================================

The longest level-engine run is ``+rows=136`` on the final netlist, 72 us
of simulated time at 1.8 us per second, and no run timed out. Both
partitions' layouts were being rebuilt during these runs. The level
engine's runs used the final netlist that the check wrote at 14:43 UTC from
the DEF of 13:57 (MD5 ``6b0b26fe``), and the synthesised netlist as it was
read between 14:43 and 14:44, before a new synthesis replaced it at 14:45.
The input hashes in that ``report.json`` were taken at its end and name the
newer files. The slice's runs used the DEF of 14:57 (MD5 ``ebb0b954``) and
the synthesised netlist of the day before (MD5 ``9f423332``).

Surviving mutants
-----------------

None of these was answered by a test. ``rtl/`` was not changed and no other
draw was used.

==================== ====== ==================== ===== ============================================================
level                number module               line  change, and why no run sees it
==================== ====== ==================== ===== ============================================================
``hmp_level_engine`` 1      ``hmp_share``        394   open room counted as if the newest block were an open 2x2
                                                       block (quarter 1). It moves only the cycle in which
                                                       ``lhold`` rises. Runs with ``pd_ready`` low for up to
                                                       1,000 cycles at a time passed against a copy with this
                                                       change.
``hmp_level_engine`` 2      ``hmp_formatter``    78    a quarter whose odd pair's 4x4 entry is busy counts as
                                                       ready. The pair then waits beat by beat, which changes
                                                       only the order between quarters, and that order is free.
``hmp_level_engine`` 6      ``hmp_clock_gate``   8     the clock inverted at the gate of one output-share word.
                                                       The word is taken half a cycle early, and a block is read
                                                       only once it is complete.
``hmp_level_engine`` 11     ``hmp_share``        245   age bits towards a free block refreshed in every cycle
                                                       (quarter 2). They are written again when the block is
                                                       taken.
``hmp_level_engine`` 110    ``hmp_fine_merge``   123   control draw. A pairing entry's word register no longer
                                                       loads in reset, and every entry is written before it is
                                                       read.
``hmp_level_engine`` 104    ``hmp_share``        142   control draw, caught by the top's ``boundary`` run alone.
                                                       Quarter 3's idle count stays at 0, so its words never
                                                       count as stopped. A trial run with lane 3 stopped halfway
                                                       through a pair for 600 cycles gave 821 hold cycles against
                                                       517 without the change, but the interface sets no bound on
                                                       hold that the bench could check, so the run was not kept.
``hmp_slice``        19     ``hmp_slice``        205   the return register no longer loads in reset, so its
                                                       fields differ only while ``sret_valid`` is low.
``hmp_slice``        29     ``hmp_align``        113   the coarse stage loads in every cycle. Its contents are
                                                       used only in the cycle after a valid beat.
``hmp_slice``        107    ``hmp_slice``        49    control draw. A queue entry's gate ignores ``test_mode``,
                                                       which every run holds low.
==================== ====== ==================== ===== ============================================================

The reasons given for mutants 2, 6, 11, 110, 19 and 29 come from reading
the RTL. No proof was run beyond the sign-off's own, which left each of
them undecided.

Open
----

- ``runs/signoff.csv`` holds ``bench_row_cycles``,
  ``bench_row_cycles_staggered``, ``bench_merge_lanes`` and ``power_mw`` of
  both partitions, all from the top's bench. The partition benches print
  none of these figures and give power from their first run, so the record
  check of the next whole sign-off of each partition will differ until it
  is run with ``--record``. No whole sign-off was run here.
- The benches follow ``model/hmp_model.py`` but were not compared with it
  by a run.
- The README and ``doc/release.rst`` still give the level engine's release
  figure as 76.7%, from the top's bench.

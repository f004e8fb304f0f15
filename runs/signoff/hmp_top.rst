Sign-off of hmp_top
===================

Written by ``scripts/signoff_excerpt.py`` from ``build/signoff/hmp_top/report.json``, a whole sign-off run, with commit ``41a9253`` checked out. Verdict: **OPEN**.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - check
     - status
     - remark
   * - lock
     - pass
     -
   * - design
     - pass
     -
   * - bench
     - pass
     -
   * - coverage
     - pass
     -
   * - mutants
     - open
     - 1 of 2 items open or failed, listed below
   * - gatesim
     - pass
     -
   * - size
     - pass
     -
   * - equiv
     - pass
     -
   * - rtl
     - pass
     -
   * - structure
     - pass
     -
   * - crossings
     - pass
     -
   * - frozen
     - n/a
     - the configuration freezes nothing
   * - placement
     - pass
     -
   * - macros
     - pass
     -
   * - grid
     - pass
     -
   * - routing
     - pass
     -
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     -
   * - ir
     - pass
     -
   * - drc
     - pass
     -
   * - lvs
     - pass
     -
   * - corners
     - pass
     -
   * - parasitics
     - pass
     -
   * - slack
     - pass
     -
   * - clocks
     - pass
     -
   * - electrical
     - pass
     -
   * - sdc
     - pass
     -
   * - constrained
     - pass
     -
   * - exceptions
     - pass
     -
   * - rebuilt
     - n/a
     - no [[rebuilt]] view is listed
   * - levels
     - pass
     -
   * - goals
     - pass
     -
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - n/a
     - 18 figures were written to runs/signoff.csv, not compared

Open and failed items
---------------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 6 10 10 52

   * - check
     - item
     - status
     - figure
     - limit
     - message
   * - mutants
     - ``all``
     - fail
     - 83.333 %
     - at least 85
     - 25 of 30 caught (2 others proved equivalent). Pending: 83.3% against 85%, 25 of 30 caught after four attempts (the picker's back-pressure runs, the r2 and merged stall runs, 100 seeded pd_ready pressure runs, a formal search from reset over the top's ports); of the five survivors, the request-queue tail update and the picker's request-tag hold path are proven unreachable from the top's ports (SymbiYosys with ABC PDR, doc/specification.rst, "Queues, holds and frames"), and the two arrival bits of the last finish group and the coarse blocking stay undecided: no run reaches them and the formal search from reset ended undecided at depth 63, far below the thousands of cycles they need (runs/r12_formal_covers.rst)

Surviving mutants
-----------------

The benches below ran against every mutant. A survivor is a mutant that every run of every bench passed. The main bench's runs are those of the bench check in report.json, the other benches' runs are the run scripts in their folders under ``mutants/``, and the last run against each survivor is the one that ``mutants/runs/NUMBER.log.cmd`` repeats.

.. list-table::
   :header-rows: 1
   :widths: 8 6 14 22 50

   * - folder
     - bench
     - top
     - files
     - runs
   * - bench0
     - main
     - ``hmp_tb``
     - ``tb/hmp_tb.sv``
     - ``test=workload``, ``test=backpressure,seed=1``, ``test=backpressure,seed=2``, ``test=stalls``, ``test=staggered``, ``test=idle``, ``test=boundary``, ``test=saturate``, ``test=random,seed=3``, ``test=random,seed=4``, ``test=leader``, ``test=r2``
   * - bench1
     - extra
     - ``hmp_reset_tb``
     - ``tests/hmp_reset_tb.sv``
     - ``test=both,seed=3``, ``test=clear_ring,seed=7``, ``test=core,seed=1``, ``test=eof_reset,seed=8``, ``test=powerup,seed=9``, ``test=ring,seed=2``, ``test=status_short,seed=6``, ``test=updates,seed=4``, ``test=writes,seed=5``
   * - bench2
     - extra
     - ``hmp_tb``
     - ``tb/hmp_tb.sv``, ``tests/hmp_tb_monitors.sv``, ``tests/hmp_tb_frame_monitor.sv``
     - ``test=ahead``, ``test=ahead,ahead_lane=1``, ``test=backpressure,seed=1``, ``test=backpressure,seed=2``, ``test=boundary``, ``test=idle``, ``test=leader``, ``test=r2``, ``test=random,seed=3``, ``test=random,seed=4``, ``test=saturate``, ``test=sof_capture``, ``test=sof_clear``, ``test=sof_hold``, ``test=staggered``, ``test=stalls``, ``test=workload``

Notes of the mutants check:

- all: 83.3% by the design's own bench alone, which is what binds at a release
- control: 95.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 6 6 16 5 42 25

   * - mutant
     - draw
     - file or module
     - line
     - change
     - runs against it
   * - 2
     - all
     - ``rtl/hmp_request_xbar.sv``
     - 91
     - '~grant[port]' stuck at 1 in 'tail_valid[port] & ~grant[port]', in the logic of u_request_xbar.tail_valid_next
     - all runs of bench0, bench1, bench2; last bench2 ``test=idle``, which ended ``BENCH PASS``
   * - 10
     - all
     - ``rtl/hmp_request_picker.sv``
     - 411
     - u_level.u_picker.req_tag[3] stuck at 0 in 'if (advance[p]) begin', in the logic of u_level.u_picker.req_tag (synthesis's $mux, pin A, bit 3 of 9)
     - all runs of bench0, bench1, bench2; last bench2 ``test=idle``, which ended ``BENCH PASS``
   * - 23
     - all
     - ``hmp_level_sequencer`` (``rtl/hmp_level_sequencer.sv``)
     - not given
     - bit 7 of 'or' stuck at 1, in the logic of u_level.u_sequencer.g_finish[3].g_region4[7].arrive (synthesis's $or, pin Y, bit 7 of 8)
     - all runs of bench0, bench1, bench2; last bench2 ``test=idle``, which ended ``BENCH PASS``
   * - 29
     - all
     - ``rtl/hmp_level_engine.sv``
     - 470
     - '!coarse_add[e]' inverted, in the logic of u_level.coarse_blocked
     - all runs of bench0, bench1, bench2; last bench2 ``test=idle``, which ended ``BENCH PASS``
   * - 30
     - all
     - ``hmp_level_sequencer`` (``rtl/hmp_level_sequencer.sv``)
     - not given
     - bit 7 of 'arrive[fine_word[s]] = 1'b1' inverted in 'or', in the logic of u_level.u_sequencer.g_finish[3].g_region4[15].arrive (synthesis's $or, pin B, bit 7 of 8)
     - all runs of bench0, bench1, bench2; last bench2 ``test=idle``, which ended ``BENCH PASS``
   * - 95
     - control
     - ``rtl/hmp_coarse_merge.sv``
     - 109
     - u_level.u_coarse.write[9] stuck at 0 as the condition of 'if (write[E]) begin', in the logic of u_level.u_coarse.parity
     - all runs of bench0, bench1, bench2; last bench2 ``test=idle``, which ended ``BENCH PASS``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - 0.08678 ns
   * - setup slack, shift, SS
     - 0.7557 ns
   * - hold slack, func, FF
     - 0.01144 ns
   * - hold slack, shift, FF
     - 0.01144 ns
   * - die width
     - 360.3 um
   * - die height
     - 231.1 um
   * - die area
     - 8.328e+04 um2
   * - core width
     - 358.2 um
   * - core height
     - 229 um
   * - utilization
     - 81.4 %
   * - cells after synthesis
     - 5947
   * - placed cells
     - 11996
   * - cells of all levels
     - 130440
   * - clock latency
     - 0.4597 ns
   * - clock skew
     - 0.01116 ns
   * - port register skew
     - 0.006724 ns
   * - power
     - 144.3 mW
   * - worst static drop
     - 1.819 %
   * - router violations
     - 0
   * - DRC violations
     - 0
   * - line coverage
     - 98.87 %
   * - branch coverage
     - 97.99 %
   * - mutants caught
     - 83.33 %

Release run
-----------

``signoff run --release`` applies the release bars, under which the mutant figure counts the main bench alone and an open item fails. Its run wrote ``build/signoff/release-hmp_top/report.json``. Verdict: **FAIL**.

.. list-table::
   :header-rows: 1

   * - mutant draw
     - figure
   * - all
     - 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   * - control
     - 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Open and failed items of the release run:

.. list-table::
   :header-rows: 1
   :widths: 10 12 6 10 10 52

   * - check
     - item
     - status
     - figure
     - limit
     - message
   * - mutants
     - ``all``
     - fail
     - 83.333 %
     - at least 85
     - 25 of 30 caught (2 others proved equivalent). Pending: 83.3% against 85%, 25 of 30 caught after four attempts (the picker's back-pressure runs, the r2 and merged stall runs, 100 seeded pd_ready pressure runs, a formal search from reset over the top's ports); of the five survivors, the request-queue tail update and the picker's request-tag hold path are proven unreachable from the top's ports (SymbiYosys with ABC PDR, doc/specification.rst, "Queues, holds and frames"), and the two arrival bits of the last finish group and the coarse blocking stay undecided: no run reaches them and the formal search from reset ended undecided at depth 63, far below the thousands of cycles they need (runs/r12_formal_covers.rst)

Sign-off of hmp_level_engine
============================

Written by ``scripts/signoff_excerpt.py`` from ``build/signoff/hmp_level_engine/report.json``, a whole sign-off run, with commit ``c92069d`` checked out. Verdict: **PASS**.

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
     - pass
     -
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
     - n/a
     - the layout holds no macro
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
     - n/a
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - pass
     -
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - n/a
     - 12 figures were written to runs/signoff.csv, not compared

Open and failed items
---------------------

No item of the checks in report.json is open or failed.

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
     - ``hmp_level_engine_tb``
     - ``tests/hmp_level_engine_tb.sv``
     - ``frames=2``, ``late=0,late_cycles=300,resets=4``, ``ready=60,stall=10,seed=2``, ``saturate=1,ready=85,seed=3,late=3,late_cycles=2100``, ``port_ready=70,seed=5``, ``port_ready=90,seed=3``, ``port_ready=50,seed=7``, ``rows=136,frames=1,ready=90,seed=11``, ``ready=60,ready_burst=200,port_ready=80,seed=4``
   * - bench1
     - extra
     - ``hmp_tb``
     - ``tb/hmp_tb.sv``
     - ``test=backpressure,seed=1``, ``test=backpressure,seed=2``, ``test=boundary``, ``test=idle``, ``test=leader``, ``test=r2``, ``test=random,seed=3``, ``test=random,seed=4``, ``test=saturate``, ``test=staggered``, ``test=stalls``, ``test=workload``

Notes of the mutants check:

- all: 86.7% by the design's own bench alone, which is what binds at a release
- control: 90.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1
   :widths: 6 6 16 5 42 25

   * - mutant
     - draw
     - file or module
     - line
     - change
     - runs against it
   * - 1
     - all
     - ``rtl/hmp_share.sv``
     - 394
     - 'used[newest] && !readback[newest]' stuck at 1, in the logic of g_quarter[1].u_share.open_room
     - all runs of bench0, bench1; last bench1 ``test=idle``, which ended ``BENCH PASS``
   * - 2
     - all
     - ``rtl/hmp_formatter.sv``
     - 78
     - '!(head_meta[q][15:14] == LEVEL_2X2 & head_meta[q][9] & !fine_free[q][0])' stuck at 1, in the logic of u_formatter.ready_quarter
     - all runs of bench0, bench1; last bench1 ``test=idle``, which ended ``BENCH PASS``
   * - 6
     - all
     - ``rtl/hmp_clock_gate.sv``
     - 8
     - g_quarter[0].u_share.g_store[0].g_word[0].u_gate.clk inverted at pin CLK of g_quarter[1].u_share.g_store[2].g_word[5].u_gate.u_icg
     - all runs of bench0, bench1; last bench1 ``test=idle``, which ended ``BENCH PASS``
   * - 11
     - all
     - ``rtl/hmp_share.sv``
     - 245
     - g_quarter[2].u_share.alloc_grant stuck at 1 in 'open_new \|\| alloc_grant', in the logic of g_quarter[2].u_share.older
     - all runs of bench0, bench1; last bench1 ``test=idle``, which ended ``BENCH PASS``
   * - 110
     - control
     - ``rtl/hmp_fine_merge.sv``
     - 123
     - '~rst_n' stuck at 0 in 'written[e] \| ~rst_n', in the logic of u_fine.g_entry[1].u_gate.enable
     - all runs of bench0, bench1; last bench1 ``test=idle``, which ended ``BENCH PASS``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - 0.0159 ns
   * - setup slack, shift, SS
     - 3.638 ns
   * - hold slack, func, FF
     - 0.004915 ns
   * - hold slack, shift, FF
     - 0.004915 ns
   * - die width
     - 160.1 um
   * - die height
     - 183.3 um
   * - die area
     - 2.935e+04 um2
   * - core width
     - 159 um
   * - core height
     - 182.2 um
   * - utilization
     - 77.03 %
   * - cells after synthesis
     - 86230
   * - placed cells
     - 113698
   * - cells of all levels
     - 85905
   * - clock latency
     - 0.3873 ns
   * - clock skew
     - 0.08667 ns
   * - port register skew
     - 0.02578 ns
   * - power
     - 22.52 mW
   * - worst static drop
     - 0.5003 %
   * - router violations
     - 0
   * - DRC violations
     - 0
   * - line coverage
     - 100 %
   * - branch coverage
     - 100 %
   * - mutants caught
     - 86.67 %

Release run
-----------

``signoff run --release`` applies the release bars, under which the mutant figure counts the main bench alone and an open item fails. Its run wrote ``build/signoff/release-hmp_level_engine/report.json``. Verdict: **PASS**.

.. list-table::
   :header-rows: 1

   * - mutant draw
     - figure
   * - all
     - 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   * - control
     - 90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

Open and failed items of the release run:

No item of the checks in report.json is open or failed.

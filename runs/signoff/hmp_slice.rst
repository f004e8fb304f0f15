Sign-off of hmp_slice
=====================

Written by ``scripts/signoff_excerpt.py`` from ``build/signoff/hmp_slice/report.json``, a whole sign-off run, with commit ``c92069d`` checked out. Verdict: **PASS**.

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
     - ``hmp_slice_tb``
     - ``tests/hmp_slice_tb.sv``
     - ``test=traffic,seed=1``, ``test=traffic,seed=2,ctl_rows=31,0``, ``test=forward``
   * - bench1
     - extra
     - ``hmp_tb``
     - ``tb/hmp_tb.sv``
     - ``test=backpressure,seed=1``, ``test=backpressure,seed=2``, ``test=boundary``, ``test=idle``, ``test=leader``, ``test=random,seed=3``, ``test=random,seed=4``, ``test=saturate``, ``test=staggered``, ``test=stalls,part=0``, ``test=stalls,part=1``, ``test=workload``

Notes of the mutants check:

- all: 93.3% by the design's own bench alone, which is what binds at a release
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
   * - 19
     - all
     - ``rtl/hmp_slice.sv``
     - 205
     - '~reset_n' stuck at 0, in the logic of u_return_gate.enable
     - all runs of bench0, bench1; last bench1 ``test=idle``, which ended ``BENCH PASS``
   * - 29
     - all
     - ``rtl/hmp_align.sv``
     - 113
     - '~rst_n' inverted in 'in_valid \| ~rst_n', in the logic of u_align.u_coarse_gate.enable
     - all runs of bench0, bench1; last bench1 ``test=idle``, which ended ``BENCH PASS``
   * - 107
     - control
     - ``rtl/hmp_slice.sv``
     - 49
     - g_bank[0].u_bank.u_queue.g_entry[0].u_gate.test_mode stuck at 0
     - all runs of bench0, bench1; last bench1 ``test=idle``, which ended ``BENCH PASS``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - 0.0572 ns
   * - setup slack, shift, SS
     - 3.714 ns
   * - hold slack, func, FF
     - 0.006585 ns
   * - hold slack, shift, FF
     - 0.006585 ns
   * - die width
     - 84.4 um
   * - die height
     - 105.3 um
   * - die area
     - 8888 um2
   * - core width
     - 83.32 um
   * - core height
     - 104.2 um
   * - utilization
     - 58.38 %
   * - cells after synthesis
     - 9651
   * - placed cells
     - 11976
   * - cells of all levels
     - 9648
   * - clock latency
     - 0.2133 ns
   * - clock skew
     - 0.08832 ns
   * - port register skew
     - 0.04183 ns
   * - power
     - 27.71 mW
   * - worst static drop
     - 0.3021 %
   * - router violations
     - 0
   * - DRC violations
     - 0
   * - line coverage
     - 100 %
   * - branch coverage
     - 100 %
   * - mutants caught
     - 93.33 %

Release run
-----------

``signoff run --release`` applies the release bars, under which the mutant figure counts the main bench alone and an open item fails. Its run wrote ``build/signoff/release-hmp_slice/report.json``. Verdict: **PASS**.

.. list-table::
   :header-rows: 1

   * - mutant draw
     - figure
   * - all
     - 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   * - control
     - 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Open and failed items of the release run:

No item of the checks in report.json is open or failed.

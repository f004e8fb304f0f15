Sign-off of hmp_level_engine
============================

Written by ``scripts/signoff_excerpt.py`` from ``build/signoff/hmp_level_engine/report.json``, with commit ``0146848`` checked out. Verdict: **PASS**.

.. list-table::
   :header-rows: 1

   * - check
     - status
     - failed items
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
     - 
   * - placement
     - pass
     - 
   * - macros
     - n/a
     - 
   * - grid
     - pass
     - 
   * - routing
     - pass
     - 
   * - antenna
     - n/a
     - 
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
     - 
   * - levels
     - n/a
     - 
   * - goals
     - pass
     - 
   * - faults
     - n/a
     - 
   * - record
     - n/a
     - 

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - 0.0249 ns
   * - setup slack, shift, SS
     - 3.701 ns
   * - hold slack, func, FF
     - 0.007967 ns
   * - hold slack, shift, FF
     - 0.007967 ns
   * - die width
     - 160.4 um
   * - die height
     - 183.6 um
   * - die area
     - 2.945e+04 um2
   * - core width
     - 159.3 um
   * - core height
     - 182.5 um
   * - utilization
     - 78.67 %
   * - cells after synthesis
     - 86578
   * - placed cells
     - 118900
   * - cells of all levels
     - 86279
   * - clock latency
     - 0.3771 ns
   * - clock skew
     - 0.09091 ns
   * - port register skew
     - 0.03781 ns
   * - power
     - 24.41 mW
   * - worst static drop
     - 0.4304 %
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

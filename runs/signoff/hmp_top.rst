Sign-off of hmp_top
===================

Written by ``scripts/signoff_excerpt.py`` from ``build/signoff/hmp_top/report.json``, with commit ``839e2af`` checked out. Verdict: **OPEN**.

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
     - open
     - all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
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
     - pass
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
     - 0.01317 ns
   * - setup slack, shift, SS
     - 0.7365 ns
   * - hold slack, func, FF
     - 0.01449 ns
   * - hold slack, shift, FF
     - 0.01449 ns
   * - die width
     - 360.7 um
   * - die height
     - 231.1 um
   * - die area
     - 8.337e+04 um2
   * - core width
     - 358.6 um
   * - core height
     - 229 um
   * - utilization
     - 81.56 %
   * - cells after synthesis
     - 5915
   * - placed cells
     - 13590
   * - cells of all levels
     - 130904
   * - clock latency
     - 0.5445 ns
   * - clock skew
     - 0.0183 ns
   * - port register skew
     - 0.01147 ns
   * - power
     - 159.1 mW
   * - worst static drop
     - 1.971 %
   * - router violations
     - 0
   * - DRC violations
     - 0
   * - line coverage
     - 98.86 %
   * - branch coverage
     - 97.99 %
   * - mutants caught
     - 83.33 %

Sign-off of hmp_slice
=====================

Written by ``scripts/signoff_excerpt.py`` from ``build/signoff/hmp_slice/report.json``, with commit ``6dffe4b`` checked out. Verdict: **PASS**.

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
     - 0.04322 ns
   * - setup slack, shift, SS
     - 3.709 ns
   * - hold slack, func, FF
     - 0.01907 ns
   * - hold slack, shift, FF
     - 0.01907 ns
   * - die width
     - 84.46 um
   * - die height
     - 105.3 um
   * - die area
     - 8893 um2
   * - core width
     - 83.38 um
   * - core height
     - 104.2 um
   * - utilization
     - 61.65 %
   * - cells after synthesis
     - 9684
   * - placed cells
     - 15500
   * - cells of all levels
     - 9679
   * - clock latency
     - 0.2969 ns
   * - clock skew
     - 0.1187 ns
   * - port register skew
     - 0.03004 ns
   * - power
     - 30.64 mW
   * - worst static drop
     - 0.455 %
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

Sign-off of hmp_level_engine
============================

Written by ``scripts/signoff_excerpt.py`` from ``build/signoff/hmp_level_engine/report.json``, with commit ``bce5386`` checked out. Verdict: **FAIL**.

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
     - open
     - cells: 86279 cells (at most 54000), buffers and ties aside; 36000 planned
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
     - error
     - run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/chaldene-build/signoff/hmp_level_engine/timing/func/SS/audit.log
   * - electrical
     - pass
     - 
   * - sdc
     - error
     - run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/chaldene-build/signoff/hmp_level_engine/timing/func/SS/audit.log
   * - constrained
     - error
     - run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/chaldene-build/signoff/hmp_level_engine/timing/func/SS/audit.log
   * - exceptions
     - error
     - run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/chaldene-build/signoff/hmp_level_engine/timing/func/SS/audit.log
   * - rebuilt
     - n/a
     - 
   * - levels
     - n/a
     - 
   * - goals
     - n/a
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
     - 0.02056 ns
   * - setup slack, shift, SS
     - 3.758 ns
   * - hold slack, func, FF
     - 0.004569 ns
   * - hold slack, shift, FF
     - 0.004569 ns
   * - die width
     - 280 um
   * - die height
     - 105.3 um
   * - die area
     - 2.948e+04 um2
   * - core width
     - 278.9 um
   * - core height
     - 104.2 um
   * - utilization
     - 77.1 %
   * - cells after synthesis
     - 86578
   * - placed cells
     - 114305
   * - cells of all levels
     - 86279
   * - power
     - 23.52 mW
   * - worst static drop
     - 0.2856 %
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

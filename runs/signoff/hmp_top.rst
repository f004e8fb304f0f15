Sign-off of hmp_top
===================

Written by ``scripts/signoff_excerpt.py`` from ``build/signoff/hmp_top/report.json``, with commit ``cd82237`` checked out. Verdict: **FAIL**.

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
     - fail
     - all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see /var/cache/chaldene-build/signoff/hmp_top/mutants/mutants.csv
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
     - fail
     - setup/func/SS: -0.20929 ns (at least 0), u_depth_west.data_out[196]$_DFF_P_/QN to u_depth_east.data_out[196]$_DFF_P_/D; 187 of 5668 endpoints miss, by 10.3 ns in all
   * - clocks
     - fail
     - slew/func/TT: 115.6 ps (at most 60), u_depth_east.data_out[217]$_DFF_P_/CLK; 71 of 1949 pins over; slew/shift/TT: 115.6 ps (at most 60), u_depth_east.data_out[217]$_DFF_P_/CLK; 71 of 1949 pins over
   * - electrical
     - fail
     - port_buffers: 361 ports meet logic with no buffer or pad between: cfg_in, cfg_shift, cfg_update, fe0_data[0], fe0_data[100] and 356 more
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
     - fail
     - hmp_level_engine: no run of its own has judged this GDS; see 'signoff help levels'
   * - goals
     - pass
     - 
   * - faults
     - n/a
     - 
   * - record
     - error
     - run: runs/signoff.csv has no row for hmp_top: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - -0.2093 ns
   * - setup slack, shift, SS
     - 0.5744 ns
   * - hold slack, func, FF
     - 0.008247 ns
   * - hold slack, shift, FF
     - 0.008247 ns
   * - die width
     - 474.6 um
   * - die height
     - 238.7 um
   * - die area
     - 1.133e+05 um2
   * - core width
     - 472.4 um
   * - core height
     - 236.5 um
   * - utilization
     - 60.33 %
   * - cells after synthesis
     - 5915
   * - placed cells
     - 18870
   * - clock latency
     - 0.8261 ns
   * - clock skew
     - 0.04662 ns
   * - port register skew
     - 0.03503 ns
   * - power
     - 138.9 mW
   * - worst static drop
     - 1.936 %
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

Runs
====

One row per run that decided something. Slack is at SS in ``func`` with
scan flops, 5% OCV and 30 ps uncertainty, with ideal clocks up to r08 and
the built clock trees and extracted wires from r09, where the figures are
sign-off's and the cells column gives its verdict. Overflow is in
gcell edges short of tracks, and from r14 on the total of global
routing's final congestion report, in tracks over capacity. Area counts standard cells and macros. Run
r03 was a synthesis of an intermediate version whose RTL was not kept.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
     - commit
   * - r01
     - ``hmp_slice``
     - placement
     - +50.5
     - 0
     - not run
     - not run
     - not run
     - 11,911
     - 4,900
     - 3745c99
   * - r02
     - ``hmp_level_engine``
     - placement
     - -75.7
     - -54,100
     - not run
     - not run
     - not run
     - 77,882
     - 15,203
     - 3745c99
   * - r03
     - ``hmp_level_engine``
     - synthesis
     - -590
     - not given
     - not run
     - not run
     - not run
     - 64,660
     - not kept
     - not kept
   * - r04
     - ``hmp_top``
     - latency simulation
     - 8 cycles at every bank
     - 
     - 
     - 
     - 
     - 
     - 
     - f07d4f3
   * - r05
     - ``hmp_top``
     - global route
     - -46.4
     - -201.9
     - not run
     - 2,954
     - not run
     - 5,855 own
     - 862 own
     - 33740c9
   * - r06
     - ``hmp_top``
     - global route
     - +44.1
     - 0
     - not run
     - 374
     - not run
     - 18,250 placed
     - 67,469 with partitions
     - 764ba6b
   * - r07
     - ``hmp_level_engine``
     - placement
     - -14.7
     - -72.5
     - not run
     - not run
     - not run
     - 98,871
     - 20,434
     - 764ba6b
   * - r08
     - ``hmp_slice``
     - placement
     - +50.5
     - 0
     - not run
     - not run
     - not run
     - 11,911
     - 4,900
     - 764ba6b
   * - r09
     - ``hmp_slice``
     - routed, signed off
     - +43.2
     - 0
     - +19.1 ps (FF)
     - 0
     - 0
     - SIGNOFF
     - 8,893 die
     - 520ca85
   * - r09
     - ``hmp_level_engine``
     - routed, signed off
     - +20.6
     - 0
     - +4.6 ps (FF)
     - 0
     - 0 (62 of 308 windows)
     - FAIL (audit time-out), size OPEN
     - 29,483 die
     - 520ca85
   * - r10
     - ``hmp_top``
     - routed, signed off
     - -209.3
     - -10,300
     - +8.2 ps (FF)
     - 0
     - 0 (231 of 1,152 windows)
     - FAIL
     - 113,270 die
     - 520ca85
   * - r10
     - all levels
     - flat timing, func
     - -234.7
     - -31,774
     - -13.1 ps (FF)
     - 
     - 
     - 
     - 
     - 520ca85

   * - r11
     - ``hmp_level_engine``
     - routed, signed off
     - +24.9
     - 0
     - +8.0 ps (FF)
     - 0
     - 0 (65 of 323 windows)
     - PASS
     - 29,446 die
     - 0146848
   * - r11
     - ``hmp_slice``
     - routed, signed off
     - +43.2
     - 0
     - +19.1 ps (FF)
     - 0
     - 0
     - PASS
     - 8,893 die
     - 6dffe4b
   * - r11
     - ``hmp_top``
     - routed, signed off
     - +13.2
     - 0
     - +14.5 ps (FF)
     - 0
     - 0
     - OPEN (mutants)
     - 83,370 die
     - 839e2af
   * - r11
     - all levels
     - flat timing, func
     - +15.0
     - 0
     - +7.2 ps (FF)
     - 
     - 
     - 
     - 
     - 839e2af
   * - r14
     - ``hmp_slice``
     - routed, signed off
     - +46.5
     - 0
     - +17.0 ps (FF)
     - 496
     - 0
     - PASS, release PASS
     - 8,893 die
     - 045cb81
   * - r14
     - ``hmp_level_engine``
     - routed, signed off
     - +3.3
     - 0
     - +9.6 ps (FF)
     - 3,161
     - 0
     - PASS, release PASS
     - 29,446 die
     - 045cb81
   * - r14
     - ``hmp_top``
     - routed, signed off
     - +33.4
     - 0
     - +14.0 ps (FF)
     - 25
     - 0
     - OPEN (mutants), release FAIL (mutants)
     - 83,370 die
     - 045cb81
   * - r14
     - all levels
     - flat timing, func
     - +12.3
     - 0
     - +9.8 ps (FF)
     - 
     - 
     - 
     - 
     - 045cb81

   * - r15
     - ``hmp_slice``
     - routed, signed off
     - +50.1
     - 0
     - +7.6 ps (FF)
     - 520
     - 0
     - PASS, release PASS
     - 8,888 die
     - fa561c9
   * - r15
     - ``hmp_level_engine``
     - routed, signed off
     - +7.1
     - 0
     - +8.8 ps (FF)
     - 1,414
     - 0
     - PASS, release PASS
     - 29,353 die
     - fa561c9
   * - r15
     - ``hmp_top``
     - routed, signed off
     - +55.2
     - 0
     - +13.6 ps (FF)
     - 4
     - 0
     - OPEN (mutants), release FAIL (mutants)
     - 83,282 die
     - fa561c9
   * - r15
     - all levels
     - flat timing, func
     - +35.8
     - 0
     - +8.0 ps (FF)
     - 
     - 
     - 
     - 
     - fa561c9

   * - r17
     - ``hmp_slice``
     - placement, outline held
     - +58.5
     - 0
     - not run
     - not run
     - not run
     - 10,228
     - 4,854
     - 896c888
   * - r17
     - ``hmp_level_engine``
     - placement, outline held
     - -48.7
     - -2,085
     - not run
     - not run
     - not run
     - 96,876
     - 20,408
     - 896c888

   * - r16
     - ``hmp_slice``
     - routed, signed off
     - +66.2
     - 0
     - +7.5 ps (FF)
     - 
     - 0
     - FAIL (ir 1.0167%)
     - 8,888 die
     - 82f822f
   * - r16
     - ``hmp_slice``
     - routed, signed off
     - +53.3
     - 0
     - +6.5 ps (FF)
     - 486
     - 0
     - PASS, release PASS
     - 8,888 die
     - 24ab83f
   * - r16
     - ``hmp_level_engine``
     - routed, signed off
     - +18.2
     - 0
     - +4.3 ps (FF)
     - 3,470
     - 0
     - PASS, release PASS
     - 29,353 die
     - 82f822f
   * - r16
     - ``hmp_top``
     - routed, signed off
     - +78.1
     - 0
     - +13.0 ps (FF)
     - 2
     - 0
     - OPEN (mutants), release FAIL (mutants)
     - 83,282 die
     - 24ab83f
   * - r16
     - all levels
     - flat timing, func
     - +21.9
     - 0
     - +5.5 ps (FF)
     - 
     - 
     - 
     - 
     - 24ab83f
   * - r18
     - ``hmp_slice``
     - routed, spares at the nearest free place
     - +98.2
     - 0
     - +5.1 ps (FF)
     - 453
     - 0
     - slack, power, ir only; 723 hold cells
     - 8,888 die
     - 5ea09ee
   * - r18
     - ``hmp_slice``
     - routed, spares 10 um clear of the SRAMs
     - +21.8 (flow)
     - 0
     - +8.1 ps (FF, flow)
     - 420
     - 0
     - not run; 1,514 hold cells
     - 8,888 die
     - 392d757 without the density cost
   * - r18
     - ``hmp_level_engine``
     - routed, setup margin 25 ps
     - +8.8
     - 0
     - +6.4 ps (FF)
     - 2,507
     - 0
     - slack, power, ir only; 4,101 hold cells
     - 29,353 die
     - 392d757
   * - r18
     - ``hmp_level_engine``
     - routed, -area_per_period 30
     - -1.6 (global route)
     - 
     - 
     - 
     - 
     - not run
     - 29,353 die
     - 392d757 with that setting
   * - r18
     - ``hmp_slice``
     - routed, signed off
     - +57.2
     - 0
     - +6.6 ps (FF)
     - 476
     - 0
     - PASS, release PASS
     - 8,888 die
     - 7abd1b9
   * - r18
     - ``hmp_level_engine``
     - routed, signed off
     - +15.9
     - 0
     - +4.9 ps (FF)
     - 2,710
     - 0
     - PASS, release PASS
     - 29,353 die
     - 7abd1b9
   * - r18
     - ``hmp_top``
     - routed, signed off
     - +64.3
     - 0
     - +11.5 ps (FF)
     - 3
     - 0
     - OPEN (mutants), release FAIL (mutants)
     - 83,282 die
     - 7abd1b9
   * - r18
     - all levels
     - flat timing, func
     - +38.5
     - 0
     - +8.1 ps (FF)
     - 
     - 
     - 
     - 
     - 9dcce88
   * - r19
     - ``hmp_top_eco``
     - ECO 1 routed, signed off
     - +64.5
     - 0
     - +11.5 ps (FF)
     - 
     - 0
     - OPEN (mutants), release FAIL (mutants); 118 nets rerouted
     - 83,282 die
     - 9dcce88
   * - r20
     - ``hmp_top``
     - laid out anew from the mended RTL, signed off
     - +80.9
     - 0
     - +8.5 ps (FF)
     - 1
     - 0
     - OPEN (mutants), release FAIL (mutants)
     - 83,282 die
     - 749e754
   * - r20
     - all levels
     - flat timing, func
     - +46.3
     - 0
     - +8.1 ps (FF)
     - 
     - 
     - 
     - 
     - 6cbc10f
   * - r21
     - ``hmp_top``
     - laid out anew from the mended RTL, signed off
     - +86.8
     - 0
     - +11.4 ps (FF)
     - 2
     - 0
     - OPEN (mutants), release FAIL (mutants)
     - 83,282 die
     - 41a9253
   * - r21
     - all levels
     - flat timing, func
     - +46.3
     - 0
     - +8.1 ps (FF)
     - 
     - 
     - 
     - 
     - e91a79c

Records: ``r21_request_clear_and_frame_count.rst``, ``r20_frames_and_ring_reset.rst``, ``r19_eco1.rst``, ``r18_spare_cells.rst``, ``r16_hold_at_cause.rst``, ``r17_held_outlines.rst``, ``r15_scan_balance.rst``, ``r14_pin_plan.rst``, ``r13_partition_benches.rst`` (benches, no layout), ``r12_formal_covers.rst`` (formal, no layout), ``r11_middle_column.rst``, ``r09_partitions_to_gds.rst``, ``r10_top_to_gds.rst``, ``r01_slice_first_placement.rst``, ``r02_level_engine_first_placement.rst``,
``r03_level_engine_second_version.rst``, ``r04_latency.rst`` and
``r05_top_placement.rst``.

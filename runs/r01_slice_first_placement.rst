Slice, first placement
======================

The first synthesis of ``hmp_slice`` at ``MERGE_LANES`` = 8 gave 9,688
cells (3,986 registers, 22 clock gates, 4 SRAMs), about half of the plan's
19,000. Nothing was added or removed to reach the plan's figure. The slice
was floorplanned at 52% with the four SRAMs in two columns along the inner
edge, pins facing a 20 um channel that holds the read-add-write units,
then scan flops were swapped in, four chains stitched by location, and the
design placed and repaired at SS with the sign-off derates.

::

    Cell type report:                       Count       Area
      Macro                                     4    2808.96
      Sequential cell                        3986    1452.91
      Total                                 11911    4900.08
    slow corner: wns max 0.0, tns max 0.0

The worst path after placement runs from the SRAM's read data through the
forwarding mux and the 16-bit saturating adder into the sum register, 21
cells deep, with 50 ps to spare. The placed slice's early sign-off run
passes the constraint, exception and tap checks once the configuration
states the partition port budgets.

Decided: the slice RTL stays as written. The size shortfall is recorded in
the specification, since the sizing parameter is already at its largest
accepted value.

Not checked in this run: clock tree, hold, the fast corner, routing.

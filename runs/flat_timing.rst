Flat timing
===========

``make flat-timing`` times the three levels together, each with its routed
netlist and extracted parasitics (``scripts/flat_timing.tcl``), in both
modes at SS and FF. Figures from the layouts of commit ``839e2af``.

====== ====== ============ ========== ============
mode   corner setup        TNS        hold
====== ====== ============ ========== ============
func   SS     +15.0 ps     0          +24.8 ps
func   FF     +188.2 ps    0          +7.2 ps
shift  SS     +731.6 ps    0          +24.8 ps
shift  FF     +874.8 ps    0          +7.2 ps
====== ====== ============ ========== ============

The layout of commit ``932498c`` missed by 0.4 ps at SS on the crossbar's
request into the bank 0 inlet gate of ``u_slice2``, a path that passes four
hold buffers behind the slice's port. The routed-layout repair of the top
now keeps 10 ps of setup on the top's own view instead of 5, in four rounds,
which gave the margin above.

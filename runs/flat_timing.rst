Flat timing
===========

``make flat-timing`` times the three levels together, each with its routed
netlist and extracted parasitics (``scripts/flat_timing.tcl``), in both
modes at SS and FF. Figures from the layouts of commit ``932498c``.

====== ====== ============ ========== ============
mode   corner setup        TNS        hold
====== ====== ============ ========== ============
func   SS     -0.4 ps      -0.4 ps    +24.0 ps
func   FF     +188.2 ps    0          +6.2 ps
shift  SS     +731.6 ps    0          +24.0 ps
shift  FF     +874.8 ps    0          +6.2 ps
====== ====== ============ ========== ============

Two ends miss or meet exactly at SS in ``func``: the bank 0 inlet gate of
``u_slice2`` (-0.4 ps) and an inlet data register of ``u_slice3`` (0.0 ps),
both from the crossbar's request queue. The path to the second, cut to its
main lines::

    Startpoint: u_request_xbar.port0_older[0]$_DFF_P_
    Endpoint: u_slice3/g_bank[1].u_bank.inlet_data[113]$_DFF_P_
                   580.8  580.8   clock network delay (propagated)
       3.1   51.0   82.1  662.9 ^ u_request_xbar.port0_older[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       7.5   52.5   65.7 1251.2 ^ rebuffer4871/Y (BUFx2_ASAP7_75t_L)
       0.6   13.4   32.6 1375.4 ^ u_slice3/hold3145/Y (BUFx4_ASAP7_75t_R)
       6.3   53.3   45.5 1420.8 ^ u_slice3/input1002/Y (BUFx2_ASAP7_75t_R)
             53.7    2.8 1423.6 ^ u_slice3/g_bank[1].u_bank.inlet_data[113]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                         1423.6   data arrival time
                   492.7 1492.7   clock network delay (propagated)
                   -39.1 1423.6   library setup time
                         1423.6   data required time
                         1423.6   data required time
                         -1423.6   data arrival time
                            0.0   slack (VIOLATED)

Inside the slice the request passes four hold buffers behind the port,
which the slice's own repair added against its port budget. The top's
own sign-off, which sees the slice through its timing view, has +9.2 ps on
its worst end.

Flat timing
===========

``make flat-timing`` times the three levels together, each with its routed
netlist and extracted parasitics (``scripts/flat_timing.tcl``), in both
modes at SS and FF. Figures from the layouts of release 1.6 (commit
``e91a79c``), whose top is laid out from its RTL with the mends of the
ring's request clear and of the frame count.

====== ====== ============ ========== ============
mode   corner setup        TNS        hold
====== ====== ============ ========== ============
func   SS     +46.3 ps     0          +16.7 ps
func   FF     +230.3 ps    0          +8.1 ps
shift  SS     +753.4 ps    0          +16.7 ps
shift  FF     +883.8 ps    0          +8.1 ps
====== ====== ============ ========== ============

With the layouts of release 1.5 the figures were ``func`` +46.3 ps at SS
and +8.1 ps of hold at FF, ``shift`` +747.4 ps and +8.1 ps. With those of
release 1.4 they were ``func`` +38.5 ps and +8.1 ps, ``shift`` +746.5 ps
and +8.1 ps, and with ECO 1's top in place of its base's ``shift`` read
+667.3 ps at SS, on the ECO's shadow bit into the framing flags. With the
layouts of release 1.3 the figures were ``func`` +21.9 ps at SS and +5.5 ps
of hold at FF, ``shift`` +745.5 ps and +5.5 ps, and with those of release
1.2 +35.8, +8.0, +749.8 and +8.0 ps.

The worst setup path now runs inside slice 1, from its aligner into its
pair adder, and the worst hold path inside slice 2's aligner. The mean
clock arrivals (``func_CORNER_arrivals.rpt``): at FF the top's registers at
264.6 ps, the slices' at 274.2 to 292.4 ps and the level engine's at 287.3
ps; at SS 462.0, 482.0 to 514.6 and 486.5 ps.

The port budgets of the top's constraints count from a register at the
mean clock arrival, which the constraints pick by the timing that they
see. The sessions read the constraints before the parasitics, so the
register picked was 615 ps late at SS against a flat mean of 553 ps, and
``pd_ready`` missed by 39.4 ps into the formatter. The sessions now read
the constraints again once the parasitics are in. The ``pd_ready`` path
also carries the top's port buffer and a hold buffer, 75 ps at SS, against
the 50 ps that the level engine's budget allowed. Its share is now 60%, as
is that of the ``pd_*`` outputs (``doc/constraints.rst``).

With the layouts of commit ``839e2af``, before the pin plan, the figures
were ``func`` +15.0 ps at SS and +7.2 ps of hold at FF, ``shift`` +731.6 ps
and +7.2 ps, with the constraints read once.

Worst paths
-----------

``scripts/flat_timing.tcl`` also writes the worst path of each session in
full: the setup path at SS (``MODE_slow_worst_setup.rpt``) and the hold path
at FF (``MODE_fast_worst_hold.rpt``). ``make flat-paths FLAT_COMMIT=COMMIT``
writes the table below from these reports and the sessions' summaries with
``scripts/flat_paths.py``, and fails on a missing report or a line that it
cannot read.

.. written by scripts/flat_paths.py from here to the end marker; edit the script, not this section

Written by ``scripts/flat_paths.py`` from the worst-path reports in ``build/flat``, on the layouts of commit ``e91a79c``. Each flat timing session reports its worst setup path at SS or its worst hold path at FF in full, with the clock paths expanded. Times are in ps.

The budget gives the launch clock's arrival at the start register, or the input delay and the arrival of the clock that it refers to, then the data path and the capture clock's arrival with the terms that the required time adds. A crossing is a step between the top and a partition (``u_slice0`` to ``u_slice3``, ``u_level``). The largest steps are the cells and wires of the data path with the largest delays.

.. list-table::
   :header-rows: 1
   :widths: 6 5 8 6 14 14 17 15 15

   * - mode
     - corner
     - check
     - slack
     - start
     - end
     - budget
     - crossings
     - largest steps
   * - func
     - SS
     - setup
     - +46.3
     - ``u_slice1/u_align.out_data[80]$_DFF_P_`` (u_slice1 register, clk)
     - ``u_slice1/u_pair_adder.word_data[80]$_DFF_P_`` (u_slice1 register, clk)
     - launch clock 593.1, data path 843.2, capture clock 502.5, clock uncertainty -30.0, clock reconvergence pessimism 44.2, setup time -34.1, 20 cells
     - data: none, all in u_slice1; launch clock: top to u_slice1 at ``u_slice1/clkbuf_0_clk/A``, wire 5.8; capture clock: top to u_slice1 at ``u_slice1/clkbuf_0_clk/A``, wire 4.8
     - ``u_slice1/u_align.out_data[80]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) 107.0; ``u_slice1/_11182_`` (MAJx3_ASAP7_75t_L) 55.6; ``u_slice1/_11183_`` (AO32x1_ASAP7_75t_L) 48.9
   * - func
     - FF
     - hold
     - +8.1
     - ``u_slice2/u_align.fine_q[1]$_DFF_P_`` (u_slice2 register, clk)
     - ``u_slice2/u_align.history[0][103]$_DFF_P_`` (u_slice2 register, clk)
     - launch clock 248.4, data path 38.3, capture clock 288.8, clock uncertainty 8.0, clock reconvergence pessimism -25.2, hold time 7.0, 1 cells
     - data: none, all in u_slice2; launch clock: top to u_slice2 at ``u_slice2/clkbuf_0_clk/A``, wire 4.6; capture clock: top to u_slice2 at ``u_slice2/clkbuf_0_clk/A``, wire 5.5
     - ``u_slice2/u_align.fine_q[1]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) 38.1; wire ``u_slice2/_01726_`` to ``u_slice2/u_align.history[0][103]$_DFF_P_/SI`` 0.2
   * - shift
     - SS
     - setup against set_max_delay
     - +753.4
     - ``u_config.status_sof_err[3]$_DFFE_PP_`` (top register, clk)
     - ``u_ring.ring[27]$_DFFE_PP_`` (top register, ring_clk)
     - launch clock 0.0, data path 209.6, max_delay 1000.0, setup time -37.0, 4 cells
     - data: none, all in top
     - ``u_config.status_sof_err[3]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R) 92.1; ``_10343_`` (AO32x1_ASAP7_75t_R) 44.7; ``_10345_`` (AO32x1_ASAP7_75t_R) 36.7
   * - shift
     - FF
     - hold
     - +8.1
     - ``u_slice2/u_align.fine_q[1]$_DFF_P_`` (u_slice2 register, clk)
     - ``u_slice2/u_align.history[0][103]$_DFF_P_`` (u_slice2 register, clk)
     - launch clock 248.4, data path 38.3, capture clock 288.8, clock uncertainty 8.0, clock reconvergence pessimism -25.2, hold time 7.0, 1 cells
     - data: none, all in u_slice2; launch clock: top to u_slice2 at ``u_slice2/clkbuf_0_clk/A``, wire 4.6; capture clock: top to u_slice2 at ``u_slice2/clkbuf_0_clk/A``, wire 5.5
     - ``u_slice2/u_align.fine_q[1]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) 38.1; wire ``u_slice2/_01726_`` to ``u_slice2/u_align.history[0][103]$_DFF_P_/SI`` 0.2

.. end of the section written by scripts/flat_paths.py

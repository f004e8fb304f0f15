Flat timing
===========

``make flat-timing`` times the three levels together, each with its routed
netlist and extracted parasitics (``scripts/flat_timing.tcl``), in both
modes at SS and FF. Figures from the layouts of commit ``045cb81``, with
the pins of the pin plan.

====== ====== ============ ========== ============
mode   corner setup        TNS        hold
====== ====== ============ ========== ============
func   SS     +12.3 ps     0          +28.3 ps
func   FF     +194.5 ps    0          +9.8 ps
shift  SS     +738.2 ps    0          +28.3 ps
shift  FF     +877.9 ps    0          +9.8 ps
====== ====== ============ ========== ============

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

Written by ``scripts/flat_paths.py`` from the worst-path reports in ``build/flat``, on the layouts of commit ``045cb81``. Each flat timing session reports its worst setup path at SS or its worst hold path at FF in full, with the clock paths expanded. Times are in ps.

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
     - +12.3
     - ``pd_ready`` (top input port, clk)
     - ``u_level/u_formatter.data_inverted[198]$_DFFE_PP_`` (u_level register, clk)
     - launch clock at ``u_level/g_quarter[3].u_share.g_store[3].g_word[1].stored[115]$_DFF_P_/CLK`` 605.5, input delay 500.0, data path 362.7, capture clock 523.7, clock uncertainty -30.0, setup time -13.3, 13 cells
     - data: top to u_level at ``u_level/input14610/A``, wire 0.3; launch clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 0.7; capture clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 0.5
     - ``u_level/rebuffer9137`` (INVx1_ASAP7_75t_SL) 46.8; ``port_buffer_pd_ready`` (BUFx4_ASAP7_75t_L) 36.6; ``u_level/remap31491`` (AND2x2_ASAP7_75t_SL) 36.0
   * - func
     - FF
     - hold
     - +9.8
     - ``u_level/u_fine.g_entry[20].value[86]$_DFF_P_`` (u_level register, clk)
     - ``u_level/u_fine.g_entry[19].value[86]$_DFF_P_`` (u_level register, clk)
     - launch clock 300.8, data path 41.9, capture clock 350.5, clock uncertainty 8.0, clock reconvergence pessimism -32.2, hold time 6.6, 1 cells
     - data: none, all in u_level; launch clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 0.6; capture clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 0.8
     - ``u_level/u_fine.g_entry[20].value[86]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) 41.7; wire ``u_level/_006221_`` to ``u_level/u_fine.g_entry[19].value[86]$_DFF_P_/SI`` 0.3
   * - shift
     - SS
     - setup against set_max_delay
     - +738.2
     - ``u_config.status_frames[0]$_DFFE_PP_`` (top register, clk)
     - ``u_ring.ring[8]$_DFFE_PP_`` (top register, ring_clk)
     - launch clock 0.0, data path 225.4, max_delay 1000.0, setup time -36.3, 4 cells
     - data: none, all in top
     - ``u_config.status_frames[0]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R) 104.4; ``_10248_`` (OA33x2_ASAP7_75t_R) 71.6; ``_10250_`` (AO21x1_ASAP7_75t_R) 27.3
   * - shift
     - FF
     - hold
     - +9.8
     - ``u_level/u_fine.g_entry[20].value[86]$_DFF_P_`` (u_level register, clk)
     - ``u_level/u_fine.g_entry[19].value[86]$_DFF_P_`` (u_level register, clk)
     - launch clock 300.8, data path 41.9, capture clock 350.5, clock uncertainty 8.0, clock reconvergence pessimism -32.2, hold time 6.6, 1 cells
     - data: none, all in u_level; launch clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 0.6; capture clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 0.8
     - ``u_level/u_fine.g_entry[20].value[86]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) 41.7; wire ``u_level/_006221_`` to ``u_level/u_fine.g_entry[19].value[86]$_DFF_P_/SI`` 0.3

.. end of the section written by scripts/flat_paths.py

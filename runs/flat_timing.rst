Flat timing
===========

``make flat-timing`` times the three levels together, each with its routed
netlist and extracted parasitics (``scripts/flat_timing.tcl``), in both
modes at SS and FF. Figures from the layouts of commit ``fa561c9``
(release 1.2, with the balanced chains), equal to those of its fresh clone.

====== ====== ============ ========== ============
mode   corner setup        TNS        hold
====== ====== ============ ========== ============
func   SS     +35.8 ps     0          +26.6 ps
func   FF     +218.9 ps    0          +8.0 ps
shift  SS     +749.8 ps    0          +26.6 ps
shift  FF     +882.3 ps    0          +8.0 ps
====== ====== ============ ========== ============

With the layouts of commit ``045cb81`` (release 1.1) the figures were
``func`` +12.3 ps at SS and +9.8 ps of hold at FF, ``shift`` +738.2 ps and
+9.8 ps. The worst hold path is now a scan link inside ``u_slice1``, which
has the same 8.0 ps in the slice's own timing at FF, so flat timing reads
no less there.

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

Written by ``scripts/flat_paths.py`` from the worst-path reports in ``build/flat``, on the layouts of commit ``fa561c9``. Each flat timing session reports its worst setup path at SS or its worst hold path at FF in full, with the clock paths expanded. Times are in ps.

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
     - +35.8
     - ``pd_ready`` (top input port, clk)
     - ``u_level/u_formatter.capture_row[1]$_DFFE_PP_`` (u_level register, clk)
     - launch clock at ``u_level/u_coarse.g_quarter[0].g_entry[5].value[57]$_DFF_P_/CLK`` 594.2, input delay 500.0, data path 335.2, capture clock 512.4, clock uncertainty -30.0, setup time -17.3, 13 cells
     - data: top to u_level at ``u_level/input15220/A``, wire 0.3; launch clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 1.6; capture clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 1.2
     - ``u_level/_117622_`` (AO32x1_ASAP7_75t_L) 39.9; ``port_buffer_pd_ready`` (BUFx4_ASAP7_75t_L) 37.8; ``hold7161`` (BUFx2_ASAP7_75t_R) 35.6
   * - func
     - FF
     - hold
     - +8.0
     - ``u_slice1/u_pair_adder.word_data[64]$_DFF_P_`` (u_slice1 register, clk)
     - ``u_slice1/u_pair_adder.first_data[73]$_DFF_P_`` (u_slice1 register, clk)
     - launch clock 295.1, data path 46.0, capture clock 351.5, clock uncertainty 8.0, clock reconvergence pessimism -30.1, hold time 3.7, 1 cells
     - data: none, all in u_slice1; launch clock: top to u_slice1 at ``u_slice1/clkbuf_0_clk/A``, wire 25.9; capture clock: top to u_slice1 at ``u_slice1/clkbuf_0_clk/A``, wire 29.2
     - ``u_slice1/u_pair_adder.word_data[64]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) 45.8; wire ``u_slice1/_01301_`` to ``u_slice1/u_pair_adder.first_data[73]$_DFF_P_/SI`` 0.2
   * - shift
     - SS
     - setup against set_max_delay
     - +749.8
     - ``u_config.status_sof_err[3]$_DFFE_PP_`` (top register, clk)
     - ``u_ring.ring[27]$_DFFE_PP_`` (top register, ring_clk)
     - launch clock 0.0, data path 212.9, max_delay 1000.0, setup time -37.3, 4 cells
     - data: none, all in top
     - ``u_config.status_sof_err[3]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R) 94.4; ``_10311_`` (AO32x1_ASAP7_75t_R) 45.1; ``_10313_`` (AO32x1_ASAP7_75t_R) 38.2
   * - shift
     - FF
     - hold
     - +8.0
     - ``u_slice1/u_pair_adder.word_data[64]$_DFF_P_`` (u_slice1 register, clk)
     - ``u_slice1/u_pair_adder.first_data[73]$_DFF_P_`` (u_slice1 register, clk)
     - launch clock 295.1, data path 46.0, capture clock 351.5, clock uncertainty 8.0, clock reconvergence pessimism -30.1, hold time 3.7, 1 cells
     - data: none, all in u_slice1; launch clock: top to u_slice1 at ``u_slice1/clkbuf_0_clk/A``, wire 25.9; capture clock: top to u_slice1 at ``u_slice1/clkbuf_0_clk/A``, wire 29.2
     - ``u_slice1/u_pair_adder.word_data[64]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) 45.8; wire ``u_slice1/_01301_`` to ``u_slice1/u_pair_adder.first_data[73]$_DFF_P_/SI`` 0.2

.. end of the section written by scripts/flat_paths.py

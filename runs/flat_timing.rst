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

Worst paths
-----------

``scripts/flat_timing.tcl`` also writes the worst path of each session in
full: the setup path at SS (``MODE_slow_worst_setup.rpt``) and the hold path
at FF (``MODE_fast_worst_hold.rpt``). ``scripts/flat_paths.py FOLDER
runs/flat_timing.rst COMMIT`` writes the table below from these reports and
the sessions' summaries, and fails on a missing report or a line that it
cannot read.

The reports below come from the four sessions of ``make flat-timing``, run
with that target's libraries, constraints and settings but outside make, on
copies of the final netlists and parasitics of commit ``839e2af``. The
partition stages in ``build/`` were being rebuilt from newer sources at the
time, so make would have timed other layouts. The copied layouts are those
that sign-off read (same DEF hashes as in each level's ``report.json``), and
every summary and report that these sessions share with the run in
``build/flat`` is equal byte for byte, so the figures above stand.

.. written by scripts/flat_paths.py from here to the end marker; edit the script, not this section

Written by ``scripts/flat_paths.py`` from the worst-path reports in ``build/flat_paths_work/flat``, on the layouts of commit ``839e2af``. Each flat timing session reports its worst setup path at SS or its worst hold path at FF in full, with the clock paths expanded. Times are in ps.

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
     - +15.0
     - ``pd_ready`` (top input port, clk)
     - ``u_level/u_formatter.pd_valid$_DFFE_PP_`` (u_level register, clk)
     - launch clock at ``u_level/u_fine.g_entry[30].value[0]$_DFF_P_/CLK`` 577.4, input delay 500.0, data path 344.5, capture clock 486.3, clock uncertainty -30.0, setup time -19.4, 8 cells
     - data: top to u_level at ``u_level/input15375/A``, wire 1.3; launch clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 1.1; capture clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 0.8
     - ``u_level/rebuffer12663`` (BUFx4_ASAP7_75t_R) 76.6; ``u_level/_088889_`` (OR2x2_ASAP7_75t_L) 48.6; ``u_level/rebuffer31373`` (BUFx2_ASAP7_75t_SL) 37.5
   * - func
     - FF
     - hold
     - +7.2
     - ``pd_ready`` (top input port, clk)
     - ``u_level/u_formatter.data_inverted[0]$_DFFE_PP_`` (u_level register, clk)
     - launch clock at ``u_slice3/g_bank[1].u_bank.g_ram[1].u_ram.u_ram/clk`` 266.9, input delay 0.0, data path 91.9, capture clock 338.1, clock uncertainty 8.0, hold time 5.5, 7 cells
     - data: top to u_level at ``u_level/input15375/A``, wire 1.2; launch clock: top to u_slice3 at ``u_slice3/clkbuf_0_clk/A``, wire 30.8; capture clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 1.2
     - ``port_buffer_pd_ready`` (BUFx4_ASAP7_75t_L) 16.2; ``u_level/_121734_`` (AO32x1_ASAP7_75t_R) 13.7; ``u_level/remap23352`` (OA21x2_ASAP7_75t_SL) 12.9
   * - shift
     - SS
     - setup against set_max_delay
     - +731.6
     - ``u_config.status_frames[0]$_DFFE_PP_`` (top register, clk)
     - ``u_ring.ring[8]$_DFFE_PP_`` (top register, ring_clk)
     - launch clock 0.0, data path 231.9, max_delay 1000.0, setup time -36.4, 4 cells
     - data: none, all in top
     - ``u_config.status_frames[0]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R) 111.9; ``_10248_`` (OA33x2_ASAP7_75t_R) 73.4; ``_10250_`` (AO21x1_ASAP7_75t_R) 27.2
   * - shift
     - FF
     - hold
     - +7.2
     - ``pd_ready`` (top input port, clk)
     - ``u_level/u_formatter.data_inverted[0]$_DFFE_PP_`` (u_level register, clk)
     - launch clock at ``u_slice3/g_bank[1].u_bank.g_ram[1].u_ram.u_ram/clk`` 266.9, input delay 0.0, data path 91.9, capture clock 338.1, clock uncertainty 8.0, hold time 5.5, 7 cells
     - data: top to u_level at ``u_level/input15375/A``, wire 1.2; launch clock: top to u_slice3 at ``u_slice3/clkbuf_0_clk/A``, wire 30.8; capture clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 1.2
     - ``port_buffer_pd_ready`` (BUFx4_ASAP7_75t_L) 16.2; ``u_level/_121734_`` (AO32x1_ASAP7_75t_R) 13.7; ``u_level/remap23352`` (OA21x2_ASAP7_75t_SL) 12.9

.. end of the section written by scripts/flat_paths.py

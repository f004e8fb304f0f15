Flat timing
===========

``make flat-timing`` times the three levels together, each with its routed
netlist and extracted parasitics (``scripts/flat_timing.tcl``), in both
modes at SS and FF. Figures from the layouts of release 1.3 in its fresh
clone (the level engine of commit ``82f822f``, equal at ``24ab83f``, and
the slice and the top of commit ``24ab83f``).

====== ====== ============ ========== ============
mode   corner setup        TNS        hold
====== ====== ============ ========== ============
func   SS     +21.9 ps     0          +23.5 ps
func   FF     +224.7 ps    0          +5.5 ps
shift  SS     +745.5 ps    0          +23.5 ps
shift  FF     +880.5 ps    0          +5.5 ps
====== ====== ============ ========== ============

With the layouts of commit ``fa561c9`` (release 1.2) the figures were
``func`` +35.8 ps at SS and +8.0 ps of hold at FF, ``shift`` +749.8 ps and
+8.0 ps, and with those of commit ``045cb81`` (release 1.1) +12.3, +9.8,
+738.2 and +9.8 ps. The worst hold path is now ``pd_data[242]``, from the
level engine's formatter to the top's output, since the top repairs its
outputs against its own constraints and no longer against an edge 30 ps
early. The worst setup path is the same as in release 1.2, from
``lreq0_ready`` into the level engine's shares. The sessions also write
each level's mean clock arrival (``func_CORNER_arrivals.rpt``): at FF the
top's registers at 308.9 ps, the slices' at 315.5 to 333.4 ps and the level
engine's at 327.9 ps; at SS 541.9, 531.5 to 567.6 and 557.9 ps.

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

Written by ``scripts/flat_paths.py`` from the worst-path reports in ``build/flat``, on the layouts of commit ``24ab83f``. Each flat timing session reports its worst setup path at SS or its worst hold path at FF in full, with the clock paths expanded. Times are in ps.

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
     - +21.9
     - ``u_level/u_picker.accepted[7]$_DFF_P_`` (u_level register, clk)
     - ``u_level/g_quarter[3].u_share.pending[9]$_DFF_P_`` (u_level register, clk)
     - launch clock 570.4, data path 885.5, capture clock 501.0, clock uncertainty -30.0, clock reconvergence pessimism 37.8, setup time -31.0, 29 cells
     - data: none, all in u_level; launch clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 1.6; capture clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 1.2
     - ``u_level/u_picker.accepted[7]$_DFF_P_`` (SDFHx1_ASAP7_75t_R) 95.1; ``u_level/_096329_`` (OA331x2_ASAP7_75t_SL) 43.4; ``u_level/_133482_`` (OA211x2_ASAP7_75t_SL) 39.4
   * - func
     - FF
     - output hold
     - +5.5
     - ``u_level/u_formatter.data_inverted[242]$_DFFE_PP_`` (u_level register, clk)
     - ``pd_data[242]`` (top output port, clk)
     - launch clock 294.6, data path 66.2, clock uncertainty 8.0, output external delay 0.0, 3 cells
     - data: u_level to top at ``port_buffer_pd_data_242_/A``, wire 0.1; launch clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 1.3
     - ``u_level/u_formatter.data_inverted[242]$_DFFE_PP_`` (SDFHx2_ASAP7_75t_SL) 29.4; ``port_buffer_pd_data_242_`` (BUFx4_ASAP7_75t_L) 19.7; ``u_level/output15700`` (BUFx2_ASAP7_75t_R) 15.6
   * - shift
     - SS
     - setup against set_max_delay
     - +745.5
     - ``u_config.status_sof_err[3]$_DFFE_PP_`` (top register, clk)
     - ``u_ring.ring[27]$_DFFE_PP_`` (top register, ring_clk)
     - launch clock 0.0, data path 216.7, max_delay 1000.0, setup time -37.8, 4 cells
     - data: none, all in top
     - ``u_config.status_sof_err[3]$_DFFE_PP_`` (SDFHx1_ASAP7_75t_R) 95.5; ``_10311_`` (AO32x1_ASAP7_75t_R) 45.1; ``_10313_`` (AO32x1_ASAP7_75t_R) 39.0
   * - shift
     - FF
     - output hold
     - +5.5
     - ``u_level/u_formatter.data_inverted[242]$_DFFE_PP_`` (u_level register, clk)
     - ``pd_data[242]`` (top output port, clk)
     - launch clock 294.6, data path 66.2, clock uncertainty 8.0, output external delay 0.0, 3 cells
     - data: u_level to top at ``port_buffer_pd_data_242_/A``, wire 0.1; launch clock: top to u_level at ``u_level/clkbuf_0_clk/A``, wire 1.3
     - ``u_level/u_formatter.data_inverted[242]$_DFFE_PP_`` (SDFHx2_ASAP7_75t_SL) 29.4; ``port_buffer_pd_data_242_`` (BUFx4_ASAP7_75t_L) 19.7; ``u_level/output15700`` (BUFx2_ASAP7_75t_R) 15.6

.. end of the section written by scripts/flat_paths.py

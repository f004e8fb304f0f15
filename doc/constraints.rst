Constraints
===========

Every level has one constraint file per mode in ``constraints/``:
``LEVEL_func.sdc`` and ``LEVEL_shift.sdc``. A mode file creates the clocks and
sets the case analysis of the mode, then reads the level's port budgets
(``LEVEL_ports.sdc``), which read the settings common to all levels
(``hmp_environment.sdc``). Times are in ps and capacitances in fF.

Clocks and modes
----------------

=========== ============ ============== ===============================
mode        ``clk``      ``ring_clk``   case analysis
=========== ============ ============== ===============================
``func``    1,000 ps     10,000 ps      ``scan_en`` 0, ``test_mode`` 0
``shift``   10,000 ps    10,000 ps      ``scan_en`` 1, ``test_mode`` 1
=========== ============ ============== ===============================

``ring_clk`` exists at the top only. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on every clock. Clocks are ideal until the tree is built.
Once ``::clock_tree_built`` is set they are propagated, and every port
budget counts from the mean clock arrival at the registers (``at_mean_arrival``).

Every port is driven by ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.
Cells and nets are derated by 5% early and late. ``fakeram_256x64`` has a
typical view only, so its cells are derated by 10%, and every figure that
rests on it is an estimate.

Top budgets
-----------

The top's budgets are fixed by the specification. They are written as shares
of the period of their clock, so they hold in ps in ``func`` and scale with
the 10 ns clock in ``shift``.

=========================================== ========= ====================
ports                                       clock     input and output
=========================================== ========= ====================
``fe*``                                     ``clk``   400 ps
``pd_*``                                    ``clk``   500 ps
``depth_in``, ``depth_out``                 ``clk``   450 ps
``scan_in``, ``scan_out`` (0 to 22)         ``clk``   half the period in
                                                      ``shift``, 40% in
                                                      ``func``
``scan_in[23]``, ``scan_out[23]``           ring      half the period
``cfg_in``, ``cfg_shift``, ``cfg_update``,  ring      half the period
``cfg_out``
=========================================== ========= ====================

Chain 23 holds the ring registers, so its ports are budgeted on
``ring_clk``. The specification budgets the chains only in ``shift``. In
``func`` the chains of ``clk`` keep 40% of the period outside, because the
partitions' chain ports take 45% inside and the top's wires between the
north-edge pins and the south slices take about 100 ps more. With half the
period outside, ``scan_out[9]`` missed by 10.1 ps on the routed top.

``clk`` and ``ring_clk`` are asynchronous. Their crossings are bounded to
1,000 ps with ``set_max_delay -ignore_clock_latency`` in both directions and
have no hold check. ``rst_n`` and ``ring_rst_n`` are asynchronous inputs
into synchronizers and carry the same bound. No clock groups are used,
because they would remove the bound.

Partition budgets
-----------------

A path that crosses a partition edge has one clock period (1,000 ps in
``func``) from the launching register to the capturing one. It is split
into the share of the launching side, the top's wire and the share of the
capturing side, and the three add up to the period. The top's wire is
150 ps where the path runs between the top's region and a slice or the level
engine, 100 ps from the lane pins to a slice, and 50 ps from the level
engine's south edge to the peak-detector pins. A partition's input delay is
the launching share plus the wire, and its output delay is the wire plus
the capturing share. Registers of the top keep 200 ps when they launch and
450 ps when they capture. The exception is ``lreq*_ready``, which leaves
the top straight from the request queue's full flag and keeps 100 ps, because
inside the level engine it decides the picker's next choice and so every
share's pending flags. Ports straight to the top's pins take the
specification's outside budget in place of a top share.

Slice:

============================================ ===== ========= ===== ============ =========
ports                                        dir   launch    wire  capture      delay
============================================ ===== ========= ===== ============ =========
``fe_valid``, ``fe_data``, ``fe_offset``,    in    400 out-  100   500 slice    500
``fe_sof``                                         side
``fe_ready`` (through the top's reset AND)   out   450 slice 150   400 outside  550
``sreq_*`` (request queue, grant mux)        in    350 top   150   500 slice    500
``sret_*`` (to the return register)          out   400 slice 150   450 top      600
``hold``, ``ctl_rows``, ``rst_n``            in    200 top   150   650 slice    350
``stat_frame``, ``stat_sof_err``             out   400 slice 150   450 top      600
``scan_in``, ``scan_out``                    both                               550
============================================ ===== ========= ===== ============ =========

Level engine:

============================================ ===== ========= ===== ============ =========
ports                                        dir   launch    wire  capture      delay
============================================ ===== ========= ===== ============ =========
``lreq*`` but ``lreq*_ready``                out   400 LE    150   450 top      600
``lreq*_ready`` (queue not full)             in    100 top   150   750 LE       250
``lret*`` (return registers)                 in    200 top   150   650 LE       350
``lhold`` (to the hold register)             out   400 LE    150   450 top      600
``pd_data``, ``pd_level``, ``pd_x``,         out   400 LE    100   500 outside  600
``pd_y``, ``pd_last``, ``pd_eof``
``pd_valid`` (through the top's reset AND)   out   400 LE    100   500 outside  600
``pd_ready``                                 in    500 out-  100   400 LE       600
                                                   side
``rst_n`` (distribution register)            in    200 top   150   650 LE       350
``scan_in``, ``scan_out``                    both                               550
============================================ ===== ========= ===== ============ =========

The delay column is the budget in ``func``. The top's path between a
``pd_*`` pin and the level engine's pin holds the port buffer, 45 ps at SS,
and on ``pd_ready`` also a hold buffer, 75 ps together in flat timing, so
the wire share of these ports is 100 ps. With 50 ps, ``pd_ready`` missed by
39 ps in flat timing and ``pd_data[207]`` by up to 14 ps at the top. The partition files write it as
a share of the ``clk`` period, so in ``shift`` each port keeps the same
share of 10 ns. The scan ports take the top's half period plus 50 ps of
wire in ``func`` and 500 ps of wire in ``shift``. ``scan_en`` and
``test_mode`` are constant in both modes and have no budget.

Partition views at the top
--------------------------

The top is timed with the partitions' Liberty views from
``build/abstract/LEVEL/``, one file for each corner. They are written from
the partition's ``func`` constraints with every ``set_driving_cell`` left
out, because the timing model would count the clock port's driver into each
arc. The top's own constraints keep their drivers. Paths inside a partition
are not part of the top's slack.

Known limits of the flow's timing
---------------------------------

With ``test_mode`` held at 1 the timer passes no rising edge through an
``ICG`` cell, so registers behind clock gates are untimed in ``shift`` in
the flow's own reports (about 5,900 endpoints in the slice). Sign-off times
them. The flow places and repairs in ``func``.

Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans and the design's own hazards. A second set of cases (S1 to S6) came
from a later reading of the plan. Each row gives the failing case, its
severity, the fix now in ``specification.rst`` and ``interface.rst``, and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one bank map for all quarters, four quarters in step send word
       ``k`` of the same region to one bank, and a 16-cycle burst of 32
       operations leaves 12 waiting for up to 20 cycles.
     - serious
     - The quarter term ``2*floor(x/16)`` (4x4) and ``2*floor(x/8)`` (8x8)
       in the bank index. 8x8 operations fill the idle half of each region
       period.
     - ``tests/hmp_latency_tb.sv`` asserts one crossbar request per bank in
       four cycles under the in-step workload and prints the queue
       high-water mark. Bench run ``+test=workload`` checks the row time
       and prints it.
   * - R2
     - Requests for bank 0 and then bank 1 of one slice on consecutive
       cycles. With one inlet register the waiting bank 0 request is
       replaced.
     - serious
     - An inlet register per bank.
     - The slice's inlet assertion in every simulation, and bench run
       ``+test=r2``, in which read-back reads bank 0 and then bank 1 of
       every slice in the next cycle on both cycle parities (30 to 76 times
       each, counted by ``tests/hmp_tb_monitors.sv``), checked by the
       scoreboard.
   * - R3
     - Lane 0 stalls in an odd row. One hold for all slices stops slice 0
       too, and its words never come.
     - serious
     - A buffer share and a hold per quarter, a read-back share, free
       order between quarters.
     - Bench runs ``+test=stalls +part=0`` and ``+part=1``: each lane
       stalled alone for 1, 100, 1,000 and 10,000 cycles at four row
       phases, with a watchdog.
   * - R4
     - The read-back of the last band waits for the next frame's input.
     - serious
     - Read-back starts when the band's last add has returned. ``pd_eof``
       marks the frame's last beat.
     - Bench run ``+test=idle``: one frame and then idle lanes, at 256 and
       8 rows, bounded at 1,024 cycles.
   * - R5
     - A registered reset keeps ready high for three edges after
       ``rst_n`` falls, and beats are accepted and lost.
     - serious
     - Ready and valid are ANDed with the asynchronously asserted
       synchronizer output.
     - ``tests/hmp_reset_tb.sv`` runs ``+test=core`` and ``+test=both``:
       port monitors with ``rst_n`` at random
       phases, and the four-state reset simulation
       (``scripts/xprop_reset.sh``).
   * - R6
     - A configuration change mid-frame crosses clocks unqualified, and a
       status read can be torn.
     - serious
     - Ring shadow, four-phase request and acknowledge through
       ``hmp_sync``, core copy while the shadow is held, status captured on
       the synchronized request.
     - ``tests/hmp_reset_tb.sv`` runs ``+test=writes``, ``+test=ring`` and
       ``+test=status_short``: ring writes at random phases and within
       one cycle of a frame start, resets in each handshake cycle, status
       read across a carry (0x000F to 0x0010; the longer run
       ``+test=status`` reads across 0x00FF to 0x0100 and is run by hand).
   * - R7
     - Identical slices leave the north gap a wide empty channel.
     - serious
     - The north gap is sized to the top's logic and the north slices sit
       further in. End strips of at most 12 um hold the passing-bus stages
       and the ring controller.
     - ``make check-layout-hmp_top`` on the routed top: strips 7.4 and
       7.5 um, south channels 11.6 and 11.8 um, and the middle channel
       23.2 um, which fails the 12 um limit (run r10, listed as open).
   * - R8
     - 344 west pins do not fit the 12 um channel mouth.
     - serious
     - The passing bus enters and leaves on the north-row end strips. Scan
       and test pins go on the north edge over the north gap.
     - Pin sides and layers by ``make check-layout-hmp_top`` (pass), and
       the routed top (run r10): global route ends with 4 tracks of
       overflow, the detailed route with 18 faults, all in the supply grid.
   * - R9
     - A 1.5% and 1.5% IR split leaves the top short of its real drop.
     - serious
     - 1.0% in each partition and 2.0% at the top.
     - Sign-off's drop at each level and ``scripts/ir_sum.py`` over the
       three runs (``make project-checks``).
   * - R10
     - The kit's SRAM model ORs a write into the old word.
     - minor
     - The project's own true-overwrite model in every simulation and as
       the sign-off macro model.
     - Bench run ``+test=saturate``: rows 0 to 3 of nonzero data in every
       bin of every bank.
   * - R11
     - A ring shift on the first edge after ring reset release is lost.
     - minor
     - The first shift may come on the third ``ring_clk`` edge after
       release.
     - ``tests/hmp_reset_tb.sv`` run ``+test=ring`` shifts on that edge and
       one edge earlier.
   * - R12
     - A gated register whose enable is low in reset keeps an unknown
       value.
     - minor
     - Every clock-gate enable is ORed with the reset.
     - Four-state reset simulation.
   * - R13
     - Lanes 1 and 2 jog sideways in the channel beside the passing bus.
     - minor
     - Lane pins at the inner end of each slice's north edge. Lanes 1 and 2
       come down the north gap. Channel layers assigned.
     - The routed top (run r10): at 11.6 um the middle channel was left with
       84,776 router faults, at 23.2 um with none there. The congestion map
       at the crossings is drawn by ``make picture-congestion``.
   * - S1
     - Lane 3 pauses in the last row of frame ``N`` while the other quarters
       send frame ``N+1`` histograms with the same coordinates before frame
       ``N``'s ``pd_eof``.
     - serious
     - Histograms carry the frame parity. Next-frame histograms wait for the
       current ``pd_eof``, and the quarter is held by its full share while
       crossbar requests still reach its banks.
     - Bench run ``+test=boundary``: lane 3 late at a frame boundary.
   * - S2
     - Output ready low in row 8, then row 9's 2x2 output fills the output,
       no share fills, and 4x4 writes wait on unread slots until the merge
       queue overflows or the block hangs.
     - serious
     - Hold also from merge-queue occupancy. Read-back has its own queue and
       goes first while a merge write waits on an unread slot.
     - Bench runs ``+test=backpressure``: long ready-low stretches in the
       even row after an 8x8 band and the next odd row, with the level
       engine's overflow assertions.
   * - S3
     - With lanes out of step no single cycle is every quarter's frame
       start, so a configuration change splits a frame.
     - serious
     - The configuration is chosen at the first lane's frame start and held
       in an entry per frame parity. Each quarter switches at its own frame
       start.
     - Bench run ``+test=boundary``: rows per frame changed from 16 to 8
       while lanes 0 and 3 are in different frames.
   * - S4
     - Quarter ``q`` running ``4q`` cycles late cancels the quarter term of
       the bank map, and one in-order queue needs 72 cycles per 32-cycle
       region period.
     - serious
     - A merge queue per quarter, and the picker sends any head whose bank
       is free.
     - Bench run ``+test=staggered``, which prints its row time and fails
       above 520 cycles.
   * - S5
     - A reset of one domain alone after an odd number of updates makes a
       false update, depending on the count.
     - serious
     - Four-phase request that idles low, and a shadow that ring reset does
       not clear.
     - ``tests/hmp_reset_tb.sv`` run ``+test=updates``: each reset alone
       after 1 to 4 updates.
   * - S6
     - The ready gate opens before the slices leave reset, and two beats are
       accepted and dropped.
     - serious
     - The gate opens from a register that rises one cycle after the
       partitions' local reset stage.
     - ``tests/hmp_reset_tb.sv`` run ``+test=core`` and the main bench's
       reset checks, with lane valid held high across the
       release of ``rst_n``.

Review of the revised floorplan
-------------------------------

The first full pass placed the level engine in the south gap at the slice
height, which made it 280 um wide and the outline 1.99:1. The revised plan
gives it the middle column below the top's region (``floorplan.rst``). The
plan's own review of that layout (F1 to F3) and a second reading given
only ``specification.rst`` and ``floorplan.rst`` (N1 to N9)
worked the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - At 346 um wide the vertical channels and bands share 24 um, so each
       channel is about 7.8 um and a south slice's 310 bank-port wires with
       lane 1 beside them take 88% of its tracks. The top region's west side
       takes about 908 wires.
     - serious
     - Vertical channels of 11.34 um (728 tracks, 43% used), lanes 1 and 2
       only on M7 over the north slices, and a top region 37.8 um tall.
     - Global route of the top (run r11): no edge short of tracks, and the
       floorplan check on the channel widths.
   * - F2
     - The level engine's insertion delay charged against the 500 ps
       ``pd_*`` budget from the clock port, and the ``pd_valid`` reset gate
       190 um from its synchronizer.
     - moderate
     - Port budgets count from the mean register clock arrival, and the
       top's chains balance each partition by the mean arrival at its
       registers. The gate stays out of the fences and stands beside the
       level engine's pin.
     - Routed top timing at SS and sign-off's ``slack`` of ``hmp_top``
       (run r11), and flat timing.
   * - F3
     - The bus stages were placed beside the pins in one document and at
       the ends of the top's region in the other. A 4.2 x 30 um band cannot
       hold 288 scan flops.
     - minor
     - The stages stand in the west and east ends of the top's region, each
       10.8 um wide.
     - Placed and routed timing of the three bus segments, and flat timing.
   * - N1
     - The floorplan gives no port budgets, so the three bus segments and
       the lanes cannot be judged from it alone.
     - minor
     - The budgets stand in ``interface.rst`` and ``constraints.rst``, and
       the clock chains bring the top's registers to the partitions' mean.
     - Sign-off's ``slack`` and flat timing at SS and FF.
   * - N2
     - The slices route clock wires on M6, so M6 over a slice is not wholly
       free for the 288 bus bits.
     - moderate
     - The slice's view keeps its M6 straps and clock wires as exact
       shapes (``open_layers``), and the bus crosses where they leave room.
     - Global and detailed route of the top (run r11).
   * - N3
     - A ``BUFx4`` in the north band drives lanes 1 and 2 over 108 um of a
       north slice, past its reach.
     - moderate
     - Lanes 1 and 2 get a ``BUFx12f`` (``strong_ports``), a ``BUFx6f`` up to
       release 1.1.
     - Sign-off's ``electrical`` and ``slack`` of ``hmp_top``.
   * - N4
     - The ``pd_valid`` reset net can run 190 um straight over the level
       engine, where no repeater can stand.
     - moderate
     - Repair buffers the net, and its buffers stand in the channels.
     - Routed timing and sign-off's ``electrical`` of ``hmp_top``, and the
       reset bench.
   * - N5
     - The lanes' ready gates would be drawn into the centre fence, which
       doubles their paths.
     - moderate
     - ``free_ports`` keeps the drivers of ``fe*_ready`` out of the fences
       as well.
     - Routed timing of the ``fe*_ready`` outputs.
   * - N6
     - ``specification.rst`` still gave the first pass's outline and named
       the two gaps.
     - minor
     - Its outline section and latency table follow the revised plan.
     - Reading of both documents.
   * - N7
     - The level engine's north edge has 48.6 tracks per um on M3 and M5,
       not 56.
     - minor
     - Figure corrected. The 910 pins take 12% of the tracks.
     - Reading.
   * - N8
     - The span of the ``fe1_*`` and ``fe2_*`` pins was not defined.
     - minor
     - Each takes 30 um beside its neighbour lane, ending 2 um from it.
     - The floorplan check of pin sides, and the placed pins.
   * - N9
     - Chain 23 (``u_ring``, west end) had its pins in the middle third.
     - minor
     - Its pins moved to the west third.
     - The floorplan check and the scan shift simulation.

Review of spare cells and ECO 1
-------------------------------

Release 1.4 placed spare cells in every level and then cleared the framing
flags through ring bit 5 as a metal-only change at the top (ECO 1); since
release 1.5 the top's RTL holds that change and the top is laid out from it
(``interface.rst``, ``floorplan.rst``, "Spare cells"). The plan's review of
that change gave E1 to E4. A second reading given only the
requirements, the plan, the ring and configuration RTL and the RTL patch
worked the cases again in a simulation of the patched ring and
configuration logic and gave E5 to E10. Cases that held: a framing error in
the cycle before, in or after the capture; the copy repeated after ``rst_n``;
a core reset during the handshake; a ring reset before the update; the
crossing of the new shadow bit, which can change only while the capture is
blocked; the status load and bits 31:8 unchanged; chain 23 one flop longer.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Bits 7:5 were reserved and never required to be 0, and the top's and
       the reset testbenches write them at random. A host that writes a new
       rows code with bit 5 set by chance clears a flag it never read.
     - serious
     - From release 1.4 on the reserved bits 7:6 are written as 0 and bit 5
       only to clear. The integration notes flag the change, and the
       testbenches keep bit 5 at 0 outside their clearing runs.
     - Runs of the top testbench in which a flag stays set across
       updates with bit 5 clear, and the clearing runs.
   * - E2
     - A flag is set, an update with bit 5 set is captured (flags cleared)
       and ``ring_rst_n`` is asserted before the ring loads the status. The
       next update captures 0, so the error is never reported.
     - minor
     - The reset table states that such a ring reset discards the status
       and the flags it cleared. Write-one-to-clear of bits 27:24 was set
       aside because it needs four more ``ring_clk`` registers.
     - The reset testbench's run ``clear_ring``, with a flag set and
       ``ring_rst_n`` in each cycle between the capture and the load.
   * - E3
     - Spare scan flops with tied inputs are on no chain, so the floorplan
       check and the scan shift test fail at every level.
     - serious
     - Every spare cell has the prefix ``spare_``, and the scan rule and
       both checks exempt such flops.
     - The floorplan check and the scan shift test on the layouts with
       spares. ``make check-dropped-flop-negative`` and the dropped copy of
       ``ci-scan`` take a slice flop off its chain, and both fail on it.
   * - E4
     - The shadow bit's load enable, the clear term and four flags' next
       state take about 13 gates, and the kit has no two-input mux. A plan
       of eight gates would leave the ECO short of spares.
     - serious
     - The cluster holds AND2, OR2, AO21 and AO22 besides NOR2, NAND2 and
       INV, and the top has two clusters beside the ring and two beside the
       configuration logic.
     - The ECO's spare report, with each new gate's cluster and wire length
       (``runs/r19_eco1.rst``).
   * - E5
     - The first ECO set-up patched the RTL alone. No run set bit 5, so the
       clear and the set-wins cycle went unchecked, and a mutant that drops
       the clear survived.
     - serious
     - Runs of the top and reset testbenches and tests of the model that
       set bit 5 (``sof_clear``, ``sof_hold``, ``sof_capture``,
       ``clear_ring``).
     - The top's sign-off (bench and mutants).
   * - E6
     - A ring reset after the status load but before bits 27:24 are shifted
       out also loses the cleared flags, at least 35 ring cycles after the
       update, not only the 3 to 4 before the load.
     - minor
     - The reset table gives the whole window, from the clearing update
       until bit 27 is shifted out, and the integration notes tell hosts not
       to reset the ring during a clearing access.
     - The reset testbench's run ``clear_ring``.
   * - E7
     - ``ring_rst_n`` falling inside the setup window of an update edge can
       leave ``request`` set with a shadow that mixes old and new bits, so
       the core copies a rows code that was never written, or clears the
       flags with an old ``shadow[5]`` of 1 for a status that the ring, in
       reset, never loads.
     - serious
     - The ring register and the update term take their reset from a
       register after the synchronizer, so the update term and the shadow
       change only at ``ring_clk`` edges, and the reset table gives the
       outcome of an update in each cycle of a ring reset. The request, a
       single register, also reads the synchronizer output and resolves
       whole. The frame count likewise takes each accepted ``pd_eof`` beat
       through a single register.
     - The four-state reset window runs (``tests/hmp_reset_window_tb.sv``,
       ``make ci-reset-window``), which fail on the RTL without the
       register.
   * - E8
     - A used spare flop keeps its ``spare_`` name, so an exemption by
       prefix alone would pass the new shadow bit left off its chain.
     - minor
     - The checks exempt only spare flops whose clock is still on the
       cluster's tie net. A clocked spare flop must be on a chain.
     - The floorplan check and the scan shift test of ``hmp_top_eco`` in
       release 1.4, with chain 23 one flop longer (``runs/r19_eco1.rst``),
       and ``make check-dropped-flop-negative`` and the dropped copy of
       ``ci-scan``.
   * - E9
     - A row of the plan's ECO table has bits 7:5 written as 0 after the
       change, although bit 5 is then ``sof_clear``.
     - minor
     - ``interface.rst`` gives bits 7:6 as reserved and bit 5 its own row.
     - Reading.
   * - E10
     - The kit's scan flops have only QN, so a load enable needs an AO22 and
       two inverters, or an inverted select, unless the existing polarities
       serve.
     - minor
     - The ECO maps the resynthesized cones with the nets' real polarities
       onto the spare kinds.
     - The ECO's mapping report and equivalence of the ECO's netlist with
       the patched RTL.

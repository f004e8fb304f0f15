r19: ECO 1, framing flags cleared at an update
==============================================

ECO 1 makes the framing flags clearable through ring bit 5 (``sof_clear``,
``doc/interface.rst``) as a metal-only change on the routed top of release
1.4's base. The frozen RTL, benches and scripts build the base as before.
``eco/`` holds the change as patches of the RTL (``rtl.patch``: the shadow
takes ring bits 5:0, and a capture with shadow bit 5 set clears the flags,
set winning), of the top and reset testbenches and of the model, and
``make eco-source`` applies them to a copy in ``build/hmp_top_eco/source``.
``designs/hmp_top_eco.json`` and ``signoff/hmp_top_eco.toml`` name the copy.

The stage
---------

``synth-hmp_top_eco`` synthesizes the patched top onto the spare cells'
kinds alone (every other cell dont_use), so that its cones map onto
spares. ``scripts/eco_cones.py`` gives every net of that netlist and of the
base's routed netlist a signature by random simulation (4,096 patterns)
from the same values at the leaves: register outputs, ports and the
outputs of partitions and macros. It compares every sink by name (register
data pins, partition and macro inputs, output ports), cuts the cones of the
sinks that differ at base nets of the same signature, and maps the gates
left over onto the nearest free spare of their kind. A base signal is read
where the base's own logic reads it, after its buffers, and a gate's place
is the mean of its cone's sinks and of the base logic that read its inputs.
``flow/spare_eco.tcl`` connects the spares on the base's routed database,
gives the new register its neighbour's clock and scan enable and puts it
after that neighbour in its chain, destroys the wires of every net whose
pins changed and routes them again (incremental global route, then
detailed route). It then times hold at the fast corner by the extracted
wires, in a session of that corner alone, and would put a spare delay cell
in front of any new end under 10 ps.

::

    changed sinks 5, new registers 1, gates 14
    changed: pin u_config.sof_err[0]$_DFF_P_ D            (and [1] to [3])
    changed: pin u_ring.shadow[5]$_DFFE_PP_ D
    register u_ring.shadow[5]$_DFFE_PP_ is spare_c008_dff_1, clocked and chained
        after u_ring.shadow\[4\]$_DFFE_PP_, before u_ring.shadow\[3\]$_DFFE_PP_
    eco hold round 0: spare_c008_dff_1/D 34.7 ps
    spare delay cells for hold: 0 ()
    router drc violations: 0
    nets touched: 42, gates left unloaded: 4

The cones
---------

No other sink differs, so the change touches exactly the four flags and the
new shadow bit. The flags' old next-state gates stay in place with their
outputs unloaded (4 nets of one pin each). The mapping, from
``build/hmp_top_eco/plan/mapping.rpt``:

================================ ====================== ============== =============
gate of the patched netlist      spare                  cluster beside off its place
================================ ====================== ============== =============
``u_ring.shadow[5]`` (register)  ``spare_c008_dff_1``   ring           6.2 um
NAND2 (update term)              ``spare_c008_nand2_1`` ring           3.1 um
NOR2 (update term)               ``spare_c007_nor2_1``  ring           3.4 um
AO21 (load enable)               ``spare_c008_ao21_0``  ring           2.9 um
OAI21 (load enable)              ``spare_c008_oai21_0`` ring           4.4 um
OR2 (clear term)                 ``spare_c010_or2_0``   configuration  2.5 um
AOI21, lane 0 flag               ``spare_c008_aoi21_0`` ring           5.5 um
NOR2, lane 0 flag                ``spare_c009_nor2_0``  configuration  5.7 um
AOI21, lane 1 flag               ``spare_c010_aoi21_0`` configuration  11.4 um
NOR2, lane 1 flag                ``spare_c010_nor2_0``  configuration  5.3 um
AOI21, lane 2 flag               ``spare_c009_aoi21_0`` configuration  5.7 um
NOR2, lane 2 flag                ``spare_c010_nor2_1``  configuration  3.9 um
AOI21, lane 3 flag               ``spare_c001_aoi21_0`` centre grid    11.8 um
NOR2, lane 3 flag                ``spare_c009_nor2_1``  configuration  3.5 um
================================ ====================== ============== =============

One scan flop and 13 gates, as the plan counted: 5 NOR2, 4 AOI21 and one
each of NAND2, AO21, OAI21 and OR2. The 42 touched nets take 662.9 um of
routed wire, the longest 89.7 um (slice 2's framing-error output, which gains a load
at the configuration logic), and ``eco_spare_c010_or2_0_Y`` (the clear
term, five pins) 34.0 um.

Results
-------

Sign-off of ``hmp_top_eco`` (``signoff/hmp_top_eco.toml``: the top's locked
limits under the ECO's name, the patched RTL and benches, a [frozen] table
whose start is the base's routed top as make rebuilds it), from the
release's fresh clone:

::

    SIGNOFF OPEN hmp_top_eco (not signed off): 29 passed; open: mutants
    release run: SIGNOFF FAIL, 30 passed; failed: mutants
    frozen: ports, placement, base_layers, pins, pin_order, outline, V7, M8, V8, M9: 0 changes
    goals: cells_added 0, cells_removed 0, cells_moved 0 (at most 0); nets_rerouted 118 (at most 126)

=================================== ================ ================
figure                              base top         ECO'd top
=================================== ================ ================
setup, SS ``func``                  +64.3 ps         +64.5 ps
hold, FF ``func``                   +11.5 ps         +11.5 ps
static drop, worst rail             1.82%            1.82%
power, with partitions              144.51 mW        144.51 mW
flat setup, SS ``func``             +38.5 ps         +38.5 ps
flat hold, FF (both modes)          +8.1 ps          +8.1 ps
flat setup, SS ``shift``            +746.5 ps        +667.3 ps
chain 23                            38 flops         39 flops
mutants, all (patched benches)      83.3%            83.3%
=================================== ================ ================

Through the connected spares alone (``make eco-paths``) setup keeps
+667.3 ps at SS and hold +32.7 ps at FF in both modes. ``equiv`` and ``rtl``
prove the ECO's netlist against the patched RTL, ``crossings`` passes
with the spare flop listed beside the shadow, and the scan shift passes
through all 24 chains of the ECO's netlists with chain 23 one flop longer
(``make eco-checks``). The mutants on the patched RTL with the patched
benches catch 25 of 30, the base top's five survivors, none of them in the
logic that the ECO changes, so the row of ``signoff/pending`` for the base
top stands for the ECO too. The benches' new runs fail on wrong variants
of the change (clear winning over set, bit 5 ignored, a clear at every
capture, the status captured after the clear, a clear one cycle late).

On the way
----------

- The spares, their tie nets and the scan-enable tree are dont_touch, and
  the database refuses to change their pins (ODB-0370 and ODB-0373). The
  stage clears dont_touch around each connection and sets it again.
- The first hold check of the new paths read the new shadow bit at
  -32.3 ps at the fast corner, on ``cfg_update`` through its port buffer
  into the load-enable gates. It had read the constraints as before the
  clock tree, with ideal port budgets. With the tree built, as the flow and
  the sign-off read them, the path holds by +34.7 ps, and no spare delay
  cell was needed.
- The crossing check listed the spare flop that now holds ``sof_clear``,
  whose name is not the shadow's: ``signoff/hmp_top_eco.toml`` lists the
  spare flops with the shadow. Only the connected one is clocked.
- The first mapping placed each gate by its inputs' drivers, so two AOI21
  of the east lanes' flags went 40 and 55 um off towards the slices' pins,
  and long new wires crossed the lanes. Placed by the base logic that read
  the same signals, every gate lies within 12 um of its place.
- The router moves neighbouring wires to make way for the rerouted nets:
  29 for 43 touched nets on the first base and 75 for 42 on the release's,
  though it loads every other wire as it is. ``-first_nets`` with the
  touched nets changed nothing (103 nets changed against 104). The goal
  on rerouted nets allows two moved neighbours for each touched net.
- Not run: a negative run of ``make eco-paths`` on a layout that misses
  hold. No bench drives a ring reset after the status load with a clearing
  update (E6), and a copy that clears on any repeated copy after ``rst_n``
  passes every bench, since the flags are 0 then.

Floorplan
=========

The block is a 2x2 array of slices with the level engine in the south gap,
the top's request and return logic in the north gap and a horizontal
channel between the rows. The slice is placed R0 at the north-west and
south-west and MY at the east, so in its own frame the inner edge is east.
Both partitions route on M1 to M6.

Slice
-----

The data flow sets the layout. Lane beats enter at the east end of the north
edge, pass the alignment crossbar and the pair adder in the west part, and
reach the two banks, which stand along the east edge. The bank ports, the
clock, reset and scan ports sit at the north end of the east edge, above the
banks, where the bank inlet and return registers are placed.

Each bank is two ``fakeram_256x64`` (16.72 x 42 um) side by side. The four
macros form two columns at the south end of the east edge, bank 0 in the
south row and bank 1 above it. The west column is mirrored (MY) and the
east column is not (R0), so the signal pins of both face the 20 um channel
between them, where the read-add-write units are placed. The east column is
flush with the core edge. M5 and M6 cross the macros, which block M1 to M4.

========================== ============================================
quantity                   value
========================== ============================================
macro stack                2 x 42 um = 84 um
halo around each macro     2 um, no rows inside it
channel between columns    20 um
room above the stack       18 um (320 east pins at one M4 track each)
least core height          84 + 2 + 18 = 104 um
utilization at floorplan   52%, cells and macros over the core
core width                 from the area at that height
========================== ============================================

The core height is the larger of the macro stack with its room and the
height that an aspect of 1.3:1 gives for the area. The width then follows
from the synthesized area at 52%.

========================= ================== ===================
pins                      edge               layer
========================= ================== ===================
``fe_*``                  north, east 45%    M5
bank, status, control,    east, above the    M4
clock, reset, scan        macros
========================= ================== ===================

Level engine
------------

The level engine stands in the south gap between the south slices and has
their core height. Its width follows from its synthesized area at 58%. The
``pd_*`` pins are on the south edge, the request, return and hold pins and
the clock on the north edge. The north edge carries about 910 pins, so they
use M3 and M5.

Power grid
----------

Each partition has M1 and M2 rails along the rows, M5 straps (0.12 um) and
M6 straps (0.288 um) at a pitch of 5.4 um, and its supply pins on M6. The
SRAM supply pins are M4 bars across each macro. A macro grid draws M5 straps
over every macro at 2.7 um and joins them to the M4 bars and to the M6
straps.

Scan
----

Every flop except the synchronizers (``hmp_sync``) is replaced by its scan
twin after the floorplan. ASAP7's ``SDFH`` cells have only ``QN``, as the
``DFFHQN`` cells that synthesis uses, so the replacement keeps the polarity
and every chain stage inverts. After a first global placement the flops are
split by position into four strips of equal count from west to east, and
each strip is stitched as a snake from south to north, ``scan_in[i]`` to
``scan_out[i]``. The chains carry no lockup latches, because each partition
has one clock. Repair builds the buffer tree of ``scan_en``.

Measured sizes
--------------

These figures come from the synthesized RTL as it stood when the flow was
first run, and change with it.

==================== ======== ============= ================ ================ ===============
level                cells    cell area     core             die              placed WNS (SS)
==================== ======== ============= ================ ================ ===============
``hmp_slice``        9,688    1,707 um2     83.4 x 104.2 um  84.5 x 105.3 um  +50.5 ps
``hmp_level_engine`` 77,882   15,203 um2    251.5 x 104.2 um 252.6 x 105.3 um -75.7 ps
==================== ======== ============= ================ ================ ===============

At the planned 19,000 cells the slice cell area would be about 3,350 um2 and
its core about 114 x 104 um (1.09:1). With a level engine of the planned
18,000 cells (about 6,100 um2 of core, 58 um wide at 104 um) the top comes
out near 1.3:1, short of the 1.5:1 that the outline asks for. The slice
height is held by the macro stack, so a wider top needs wider slices at a
lower utilization, or a lower port strip. This is open until the top's own
floorplan is made.

Top placement and global route
==============================

The first top placement (commit ``33740c9``) placed the partitions from
their abstracts in the planned 2x2 array with the level engine in the south
gap and missed by 46.4 ps at SS. Ten of the 13 failing endpoints were the
east passing-bus register, whose path from the west register runs about
430 um along the middle channel, and three were scan ports. Global routing
left 2,954 gcell edges short of tracks, worst (361%) where the west south
channel, the middle channel and the north gap meet.

Causes and fixes:

- The south slices' bank ports turned east and west along the middle
  channel across the passing bus. The north gap now reaches 4.3 um over
  each south channel, so they run straight north.
- The bus was estimated and routed on the lower layers with 22 repeaters.
  It is now assigned to M6 and M7, and the lane 1 and 2 jogs to M4 and M5.
- Top chain 20 snaked between the west strip and the north gap across a
  slice. Chains 20 to 22 now take one region each, and the partitions'
  scan ports sit over their chain ends.
- The abstracts blocked the pin layers up to the partition edge. They now
  leave 0.6 um open in front of the pins.

=================== =========== =============
figure              before      after (r06)
=================== =========== =============
WNS at SS           -46.4 ps    +44.1 ps
TNS                 -201.9 ps   0
overflow            2,954       374
die                 455.5 x     475.2 x
                    226.3 um    227.1 um
=================== =========== =============

The die grew because the level engine grew during its rework. The
remaining overflow is mostly on M6 at the west end of the middle channel,
where the 288 bus bits come down the west strip. Two global routes of one
placement gave 97 and 269 edges, so the figure is noisy. Not run: clock
tree, hold, the fast corner, shift-mode timing of the placed top, detailed
routing.

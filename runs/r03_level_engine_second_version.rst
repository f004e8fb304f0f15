Level engine, second version
============================

The second version paired 2x2 words as histograms left the share, used
the 8x8 pairing entries as the 8x8 queue and gave each quarter's share a
hold rule that never waits behind an incomplete head. Its unit bench passed
under random output back-pressure, lane stalls, a quarter late across a
frame boundary and saturating data, with no deadlock and no overflow.

It still missed three targets at synthesis:

=================== =========== ===========
figure              second      target
=================== =========== ===========
cells               64,660      under 54,000
registers           27,360
slack at SS         -590 ps     0 or better
hold cycles in step 950-1,070   0
=================== =========== ===========

The worst path ran from the fine-merge region through the slot-flag lookup
and both ports' priority encoders into the request clock-gate enable. The
in-step holds came from the picker's own rules: two 4x4 adds of one quarter
were never sent to banks of one parity in the same or consecutive cycles,
and the even and odd words of a region were tied to one port each, so in
rows with 8x8 or read-back traffic the merges fell behind.

Decided: one picker over all quarters is replaced by a request slot per
quarter in time division (quarter ``q`` sends on port ``q mod 2`` in cycles
of parity ``floor(q/2)``, 0.5 requests per cycle against a worst need of
0.375), and read-back regions take blocks of their own quarter's share
instead of a separate buffer.

BINS = 64
BIN_MAX = 65535
BIN_MASK = 0xFFFF
QUARTERS = 4
COLUMNS = 64
PAIRS = 32
WORD_BINS = 8
BEATS_PER_PIXEL = 8

LEVEL_2X2 = 0
LEVEL_4X4 = 1
LEVEL_8X8 = 2

SOF_CLEAR_BIT = 5
RESERVED_BITS = 0xC0


def shift(bins, offset):
    if not 0 <= offset <= 15:
        raise ValueError("offset out of range: %d" % offset)
    return [0] * offset + list(bins[:BINS - offset])


def saturating_add(first, second):
    return [min(a + b, BIN_MAX) for a, b in zip(first, second)]


def pixels_from_beats(beats):
    """Turns (data, offset) beats of one lane into pixels.

    The offset is read on beat 0 of each pixel and ignored on the others.
    """
    pixels = []
    beats_per_pair = 2 * BEATS_PER_PIXEL
    if len(beats) % beats_per_pair:
        raise ValueError("beats do not fill whole column pairs")
    for start in range(0, len(beats), beats_per_pair):
        pair = beats[start:start + beats_per_pair]
        for pixel in (0, 1):
            offset = pair[pixel][1]
            bins = []
            for k in range(BEATS_PER_PIXEL):
                data = pair[2 * k + pixel][0]
                bins += [(data >> (16 * i)) & BIN_MASK for i in range(WORD_BINS)]
            pixels.append((offset, bins))
    return pixels


def beats_from_pixels(pixels, sof_first=True):
    """Inverse of pixels_from_beats, giving (data, offset, sof) beats."""
    beats = []
    for start in range(0, len(pixels), 2):
        pair = pixels[start:start + 2]
        for k in range(BEATS_PER_PIXEL):
            for offset, bins in pair:
                data = 0
                for i in range(WORD_BINS):
                    data |= (bins[WORD_BINS * k + i] & BIN_MASK) << (16 * i)
                beats.append([data, offset, 0])
    if sof_first and beats:
        beats[0][2] = 1
    return [tuple(beat) for beat in beats]


def quarter_histograms(pixels, rows, quarter):
    """Histograms of one quarter in one frame, built level by level."""
    if len(pixels) != rows * COLUMNS:
        raise ValueError("a quarter frame needs %d pixels" % (rows * COLUMNS))

    # pair sums per row
    two_by_one = []
    for r in range(rows):
        row = pixels[r * COLUMNS:(r + 1) * COLUMNS]
        words = []
        for p in range(PAIRS):
            a_offset, a_bins = row[2 * p]
            b_offset, b_bins = row[2 * p + 1]
            words.append(saturating_add(shift(a_bins, a_offset), shift(b_bins, b_offset)))
        two_by_one.append(words)

    # 2x2
    level2 = {}
    for y in range(rows // 2):
        for p in range(PAIRS):
            level2[(p, y)] = saturating_add(two_by_one[2 * y][p], two_by_one[2 * y + 1][p])

    # 4x4 from two 2x2 regions on each of two region rows
    level4 = {}
    for y in range(rows // 4):
        for i in range(PAIRS // 2):
            upper = saturating_add(level2[(2 * i, 2 * y)], level2[(2 * i + 1, 2 * y)])
            lower = saturating_add(level2[(2 * i, 2 * y + 1)], level2[(2 * i + 1, 2 * y + 1)])
            level4[(i, y)] = saturating_add(upper, lower)

    # 8x8 from 4x4 the same way
    level8 = {}
    for y in range(rows // 8):
        for l in range(PAIRS // 4):
            upper = saturating_add(level4[(2 * l, 2 * y)], level4[(2 * l + 1, 2 * y)])
            lower = saturating_add(level4[(2 * l, 2 * y + 1)], level4[(2 * l + 1, 2 * y + 1)])
            level8[(l, y)] = saturating_add(upper, lower)

    result = {}
    for (p, y), bins in level2.items():
        result[(LEVEL_2X2, PAIRS * quarter + p, y)] = bins
    for (i, y), bins in level4.items():
        result[(LEVEL_4X4, 16 * quarter + i, y)] = bins
    for (l, y), bins in level8.items():
        result[(LEVEL_8X8, 8 * quarter + l, y)] = bins
    return result


def frame_histograms(lanes, rows):
    """Histograms of every frame that the lanes carry.

    lanes holds four pixel lists of equal length, a whole number of frames of
    rows rows each, with rows a multiple of 8 from 8 to 256. A lane lists its
    pixels in the order the front end sends them, row by row and within a row
    column 0 to 63 of the quarter. A pixel is a pair (offset, bins) with 64
    bins. Each frame is returned as a dictionary from (level, x, y) to bins.
    """
    if rows % 8 or not 8 <= rows <= 256:
        raise ValueError("rows per frame must be a multiple of 8 from 8 to 256")
    if len(lanes) != QUARTERS:
        raise ValueError("four lanes are needed")
    frame_pixels = rows * COLUMNS
    count = len(lanes[0])
    if count % frame_pixels or any(len(lane) != count for lane in lanes):
        raise ValueError("lanes must carry the same whole number of frames")

    frames = []
    for start in range(0, count, frame_pixels):
        frame = {}
        for q, lane in enumerate(lanes):
            frame.update(quarter_histograms(lane[start:start + frame_pixels], rows, q))
        frames.append(frame)
    return frames


def histogram_words(bins):
    """The four 256-bit output beats of a histogram."""
    words = []
    for j in range(4):
        data = 0
        for i in range(16):
            data |= bins[16 * j + i] << (16 * i)
        words.append(data)
    return words


def framing_flags(flags, errors, update=None):
    """One clk cycle of the framing flags, lane q in bit q.

    update is ring bits 7:0 of the request whose status this cycle captures,
    or None. Returns the flags after the edge and the captured flags (None
    without a capture). A capture with sof_clear clears every flag, and an
    error reported in the same cycle still sets its own, so it is reported by
    the next capture.
    """
    if update is None:
        return flags | errors, None
    if update & RESERVED_BITS:
        raise ValueError("ring bits 7:6 are reserved and must be written as 0")
    if update >> SOF_CLEAR_BIT & 1:
        return errors, flags
    return flags | errors, flags

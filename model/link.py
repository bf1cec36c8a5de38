from collections import namedtuple

Beat = namedtuple("Beat", "line tone_index exp err last lanes")


def lane_tones(t):
    if t == 0:
        return (0, 1024, 256, 1792)
    return (t, 2048 - t, t + 256, 1792 - t)


def link_order():
    order = [0, 512]
    for b in range(1, 128):
        order += [b, b + 512, b + 1024, b + 1536]
    return order + [128, 640]


def tone_data(beat):
    value = 0
    for lane, tone in enumerate(beat.lanes):
        if tone is None:
            raise ValueError("lane %d of beat %d of line %d is undefined"
                             % (lane, beat.tone_index, beat.line))
        i, q = tone
        value |= ((i & 0xFFFF) << 16 | (q & 0xFFFF)) << (32 * lane)
    return value


def unpack_tone_data(value):
    lanes = []
    for lane in range(4):
        word = value >> (32 * lane) & 0xFFFFFFFF
        i, q = word >> 16, word & 0xFFFF
        lanes.append((i - 0x10000 if i & 0x8000 else i,
                      q - 0x10000 if q & 0x8000 else q))
    return tuple(lanes)

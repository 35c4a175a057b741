# Bit-exact function model of the MEMC block: tile stream, vector fields and midway frames.
from dataclasses import dataclass, field, replace

import numpy as np

PACKET_CONFIG = 1
PACKET_LUMA_COLUMN = 2
PACKET_CURRENT_BLOCK = 3
PACKET_422_COLUMN = 4

RANGE_X = 32
RANGE_Y = 12
UPDATE_RESET = 0xACE1
UPDATE_TABLE = (
    (1, 0), (-1, 0), (0, 1), (0, -1),
    (2, 0), (-2, 0), (0, 2), (0, -2),
    (3, 0), (-3, 0), (1, 1), (-1, -1),
    (1, -1), (-1, 1), (4, 0), (-4, 0),
)

CANDIDATE_NAMES = ("left", "upper", "temporal 1", "temporal 2", "update 1", "update 2", "update 3", "zero")

NORMAL, COVERING, UNCOVERING = range(3)
CLASS_NAMES = ("normal", "covering", "uncovering")

LUMA_COLUMN_TOP = 12
COLUMN_422_ROWS = 21
COLUMN_422_TOP = 6

CONFIG_FIELDS_MASK = (0xF | 0xFF << 8 | 0xFF << 16 | 1 << 24 | 0xFF << 32 | 0xFF << 40
                      | 0xFFFF << 48 | 0xFF << 64)
RESERVED_MASK = ((1 << 256) - 1) & ~CONFIG_FIELDS_MASK


@dataclass(frozen=True)
class Config:
    width: int
    height: int
    first: bool
    penalty_temporal: int = 0
    penalty_update: int = 0
    class_sad: int = 0
    class_vector: int = 0
    # other header bits, which the block ignores
    reserved: int = 0


@dataclass
class Picture:
    luma: np.ndarray
    cb: np.ndarray
    cr: np.ndarray


@dataclass
class FrameInput:
    config: Config
    previous: Picture
    current: Picture
    next: Picture
    # whether the stream sends the frame's configuration packet right before its first block
    announced: bool = True


@dataclass
class Statistics:
    wins: dict = field(default_factory=lambda: {"backward": [0] * 8, "forward": [0] * 8})
    classes: list = field(default_factory=lambda: [0, 0, 0])
    ties: int = 0
    candidate_clamps: dict = field(default_factory=dict)
    sample_clamps: dict = field(default_factory=dict)
    range_vectors: int = 0


@dataclass
class Result:
    tile: list
    vin: list
    vout: list
    pix: list
    block_counts: list
    statistics: Statistics


# Configuration

# The pending set after reset
RESET_CONFIG = Config(160, 90, True)


def frame_size(config):
    width = min(max(config.width, 2), 160)
    height = min(max(config.height, 2), 90)
    return width, height


def encode_config(config):
    header = PACKET_CONFIG
    header |= (config.width & 0xFF) << 8
    header |= (config.height & 0xFF) << 16
    header |= int(bool(config.first)) << 24
    header |= (config.penalty_temporal & 0xFF) << 32
    header |= (config.penalty_update & 0xFF) << 40
    header |= (config.class_sad & 0xFFFF) << 48
    header |= (config.class_vector & 0xFF) << 64
    header |= config.reserved & RESERVED_MASK
    return header


def decode_config(header):
    """Configuration of a header beat, with the frame size clamped and the reserved bits dropped."""
    config = Config(
        width=header >> 8 & 0xFF,
        height=header >> 16 & 0xFF,
        first=bool(header >> 24 & 1),
        penalty_temporal=header >> 32 & 0xFF,
        penalty_update=header >> 40 & 0xFF,
        class_sad=header >> 48 & 0xFFFF,
        class_vector=header >> 64 & 0xFF,
    )
    width, height = frame_size(config)
    return replace(config, width=width, height=height)


def normal_config(config):
    width, height = frame_size(config)
    return replace(config, width=width, height=height, reserved=0)


def stream_configs(tile):
    """Configuration that each frame of a tile stream takes, in frame order.

    A configuration packet writes the pending set. The first current block of a frame takes the pending set as
    it stands and clears its first bit, so a frame that no packet precedes repeats the one before without first.
    """
    pending = RESET_CONFIG
    configs = []
    remaining = 0
    header = True
    for last, data in tile:
        if header:
            packet_type = data & 0xF
            if packet_type == PACKET_CONFIG:
                pending = decode_config(data)
            elif packet_type == PACKET_CURRENT_BLOCK:
                if remaining == 0:
                    configs.append(pending)
                    width, height = frame_size(pending)
                    remaining = width * height
                    pending = replace(pending, first=False)
                remaining -= 1
        header = bool(last)
    return configs


# Word packing

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def pack_beat(words):
    beat = 0
    for index, word in enumerate(words):
        beat |= (word & (2**64 - 1)) << (64 * index)
    return beat


def luma_word(luma, y, column):
    if y < 0 or y >= luma.shape[0]:
        return 0
    return pack_bytes(luma[y, 8 * column:8 * column + 8])


def word_422(picture, y, word_column):
    if y < 0 or y >= picture.luma.shape[0]:
        return 0
    x = 4 * word_column
    m = 2 * word_column
    return pack_bytes((
        picture.luma[y, x], picture.cb[y, m], picture.luma[y, x + 1], picture.cr[y, m],
        picture.luma[y, x + 2], picture.cb[y, m + 1], picture.luma[y, x + 3], picture.cr[y, m + 1],
    ))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_vector_word(backward, backward_sad, forward, forward_sad):
    word = backward[0] & 0x7F
    word |= (backward[1] & 0x1F) << 7
    word |= (backward_sad & 0x3FFF) << 12
    word |= (forward[0] & 0x7F) << 26
    word |= (forward[1] & 0x1F) << 33
    word |= (forward_sad & 0x3FFF) << 38
    return word


def unpack_vector_word(word):
    backward = (to_signed(word, 7), to_signed(word >> 7, 5))
    forward = (to_signed(word >> 26, 7), to_signed(word >> 33, 5))
    return backward, (word >> 12) & 0x3FFF, forward, (word >> 38) & 0x3FFF


def pack_pixel_pair(luma_0, cb, luma_1, cr):
    return pack_bytes((luma_0, cb, luma_1, cr))


# Packets

def luma_column_packet(previous_luma, next_luma, column, block_row):
    beats = [PACKET_LUMA_COLUMN]
    top = 8 * block_row - LUMA_COLUMN_TOP
    for k in range(8):
        for luma in (previous_luma, next_luma):
            beats.append(pack_beat([luma_word(luma, top + 4 * k + j, column) for j in range(4)]))
    return beats


def current_block_packet(current_luma, column, block_row):
    beats = [PACKET_CURRENT_BLOCK]
    for b in range(2):
        beats.append(pack_beat([luma_word(current_luma, 8 * block_row + 4 * b + j, column) for j in range(4)]))
    return beats


def column_422_beat(picture, column, block_row, k):
    words = []
    for column_row in (2 * k, 2 * k + 1):
        # rows 21 to 23 are padding
        if column_row >= COLUMN_422_ROWS:
            words += [0, 0]
            continue
        y = 8 * block_row - COLUMN_422_TOP + column_row
        words += [word_422(picture, y, 2 * column), word_422(picture, y, 2 * column + 1)]
    return pack_beat(words)


def column_422_packet(current, next_picture, column, block_row):
    beats = [PACKET_422_COLUMN]
    for k in range(12):
        for picture in (current, next_picture):
            beats.append(column_422_beat(picture, column, block_row, k))
    return beats


def framed(beats):
    return [(int(index == len(beats) - 1), beat) for index, beat in enumerate(beats)]


# Stream order

def packet_order(block_counts, early_blocks=(), late_blocks=()):
    """List of (kind, index): ("config", frame) or ("luma" | "block" | "422" | "early" | "late", global block n).

    Early packets come first in the step of block n, late ones right after its current block.
    """
    total = sum(block_counts)
    frame_starts = {}
    start = 0
    for frame, count in enumerate(block_counts):
        frame_starts[start] = frame
        start += count
    order = []
    luma_sent = 0
    column_422_sent = 0
    for n in range(total):
        if n in early_blocks:
            order.append(("early", n))
        if n in frame_starts:
            order.append(("config", frame_starts[n]))
        while luma_sent <= min(n + 5, total - 1):
            order.append(("luma", luma_sent))
            luma_sent += 1
        while column_422_sent <= min(n + 2, total - 1):
            order.append(("422", column_422_sent))
            column_422_sent += 1
        order.append(("block", n))
        if n in late_blocks:
            order.append(("late", n))
        while column_422_sent <= min(n + 3, total - 1):
            order.append(("422", column_422_sent))
            column_422_sent += 1
    return order


def block_position(frames, n):
    for index, frame in enumerate(frames):
        width, height = frame_size(frame.config)
        if n < width * height:
            return index, n % width, n // width
        n -= width * height
    raise IndexError("block beyond the last frame")


def build_stream(frames, early_packets=None, late_packets=None):
    """Tile beats (tlast, tdata).

    early_packets and late_packets map a block n to further packets: early ones are sent first in its step,
    late ones right after its current block.
    """
    early_packets = early_packets or {}
    late_packets = late_packets or {}
    counts = [frame_size(frame.config)[0] * frame_size(frame.config)[1] for frame in frames]
    stream = []
    for kind, index in packet_order(counts, early_packets.keys(), late_packets.keys()):
        if kind in ("early", "late"):
            for packet in (early_packets if kind == "early" else late_packets)[index]:
                stream += framed(packet)
            continue
        if kind == "config":
            if frames[index].announced:
                stream += framed([encode_config(frames[index].config)])
            continue
        frame_index, e, r = block_position(frames, index)
        frame = frames[frame_index]
        if kind == "luma":
            stream += framed(luma_column_packet(frame.previous.luma, frame.next.luma, e, r))
        elif kind == "block":
            stream += framed(current_block_packet(frame.current.luma, e, r))
        else:
            stream += framed(column_422_packet(frame.current, frame.next, e, r))
    return stream


# Updates and candidates

def update_step(state):
    feedback = (state >> 15 ^ state >> 13 ^ state >> 12 ^ state >> 10) & 1
    return (state << 1 & 0xFFFF) | feedback


def block_updates(state):
    """The three update vectors of a block and the register value kept for the next block."""
    vectors = []
    for _ in range(3):
        state = update_step(state)
        vectors.append(UPDATE_TABLE[state & 0xF])
    return vectors, state


def clamp_vector(vector, e, r, width, height):
    dx = min(max(vector[0], max(-RANGE_X, -8 * e)), min(RANGE_X, 8 * (width - 1 - e)))
    dy = min(max(vector[1], max(-RANGE_Y, -8 * r)), min(RANGE_Y, 8 * (height - 1 - r)))
    return dx, dy


def neighbour_vectors(vectors, previous_vectors, e, r, width, height):
    """Left, upper, temporal 1 and temporal 2 before clamping; previous_vectors is None for a first frame."""
    zero = (0, 0)
    left = vectors[r][e - 1] if e > 0 else zero
    upper = vectors[r - 1][e] if r > 0 else zero
    last_row = r == height - 1
    temporal_1 = zero
    temporal_2 = zero
    if previous_vectors is not None and not last_row:
        temporal_1 = previous_vectors[r + 1][e]
        if e < width - 1:
            temporal_2 = previous_vectors[r + 1][e + 1]
    return left, upper, temporal_1, temporal_2


def add_vectors(a, b):
    return a[0] + b[0], a[1] + b[1]


def raw_candidates(left, upper, temporal_1, temporal_2, updates):
    return [
        left,
        upper,
        temporal_1,
        temporal_2,
        add_vectors(left, updates[0]),
        add_vectors(upper, updates[1]),
        add_vectors(left, updates[2]),
        (0, 0),
    ]


def candidate_vectors(left, upper, temporal_1, temporal_2, updates, e, r, width, height):
    raw = raw_candidates(left, upper, temporal_1, temporal_2, updates)
    return [clamp_vector(vector, e, r, width, height) for vector in raw]


def candidate_penalties(config):
    temporal = config.penalty_temporal
    update = config.penalty_update
    return [0, 0, temporal, temporal, update, update, update, 0]


# Cost and selection

def candidate_sads(current_luma, reference_luma, e, r, vectors):
    """SAD of the current block (e, r) against the reference at each clamped vector."""
    current = current_luma[8 * r:8 * r + 8, 8 * e:8 * e + 8].astype(np.int32)
    reference = reference_luma.astype(np.int32)
    windows = np.stack([
        reference[8 * r + dy:8 * r + dy + 8, 8 * e + dx:8 * e + dx + 8] for dx, dy in vectors
    ])
    return [int(value) for value in np.abs(windows - current).sum(axis=(1, 2))]


def select_best(sads, penalties):
    """Index of the lowest cost; on equal cost the earlier candidate wins."""
    costs = [sad + penalty for sad, penalty in zip(sads, penalties)]
    return costs.index(min(costs))


# Motion estimation

def estimate_frame(frame, previous_words, state, statistics=None):
    """Vector words of one frame in block order, the winning indices, and the update register."""
    config = frame.config
    width, height = frame_size(config)
    penalties = candidate_penalties(config)
    references = {"backward": frame.previous.luma, "forward": frame.next.luma}
    vectors = {name: [[None] * width for _ in range(height)] for name in references}
    previous_vectors = {name: None for name in references}
    if not config.first:
        previous_vectors = {"backward": [], "forward": []}
        for row in range(height):
            fields = [unpack_vector_word(word) for word in previous_words[row * width:(row + 1) * width]]
            previous_vectors["backward"].append([entry[0] for entry in fields])
            previous_vectors["forward"].append([entry[2] for entry in fields])
    words = []
    winners = []
    for r in range(height):
        for e in range(width):
            updates, state = block_updates(state)
            best = {}
            block_winners = {}
            for name, reference in references.items():
                neighbours = neighbour_vectors(vectors[name], previous_vectors[name], e, r, width, height)
                candidates = candidate_vectors(*neighbours, updates, e, r, width, height)
                sads = candidate_sads(frame.current.luma, reference, e, r, candidates)
                index = select_best(sads, penalties)
                vectors[name][r][e] = candidates[index]
                best[name] = (candidates[index], sads[index])
                block_winners[name] = index
                if statistics is not None:
                    record_estimate(statistics, name, index, sads, penalties, candidates,
                                    raw_candidates(*neighbours, updates))
            words.append(pack_vector_word(*best["backward"], *best["forward"]))
            winners.append(block_winners)
    return words, winners, state


def record_estimate(statistics, name, index, sads, penalties, candidates, raw):
    statistics.wins[name][index] += 1
    costs = [sad + penalty for sad, penalty in zip(sads, penalties)]
    if len({candidates[k] for k in range(8) if costs[k] == costs[index]}) > 1:
        statistics.ties += 1
    best = candidates[index]
    if abs(best[0]) == RANGE_X or abs(best[1]) == RANGE_Y:
        statistics.range_vectors += 1
    for vector, clamped in zip(raw, candidates):
        for axis, (low_side, high_side, limit) in enumerate((("left", "right", RANGE_X), ("top", "bottom", RANGE_Y))):
            if vector[axis] != clamped[axis]:
                side = low_side if vector[axis] < clamped[axis] else high_side
                kind = "range" if abs(clamped[axis]) == limit else "edge"
                key = f"{kind} {side}"
                statistics.candidate_clamps[key] = statistics.candidate_clamps.get(key, 0) + 1


# Classification

def classify(words, e, r, width, class_sad, class_vector):
    """Class of block (e, r) from the vector words of its frame in block order."""
    row = words[r * width:(r + 1) * width]
    _, _, left_forward, _ = unpack_vector_word(row[max(e - 1, 0)])
    _, _, right_forward, _ = unpack_vector_word(row[min(e + 1, width - 1)])
    _, backward_sad, _, forward_sad = unpack_vector_word(row[e])
    difference = abs(left_forward[0] - right_forward[0]) + abs(left_forward[1] - right_forward[1])
    if difference <= class_vector:
        return NORMAL
    if forward_sad > backward_sad + class_sad:
        return COVERING
    if backward_sad > forward_sad + class_sad:
        return UNCOVERING
    return NORMAL


# Interpolation

def half_sample(plane, x, y):
    """Bilinear sample at half positions (x, y), arrays of integers; every index clamped to the plane."""
    rows, samples = plane.shape
    x0 = x >> 1
    y0 = y >> 1
    fx = x & 1
    fy = y & 1
    x_left = np.clip(x0, 0, samples - 1)
    x_right = np.clip(x0 + 1, 0, samples - 1)
    y_top = np.clip(y0, 0, rows - 1)
    y_bottom = np.clip(y0 + 1, 0, rows - 1)
    values = plane.astype(np.int32)
    a = values[y_top, x_left]
    b = values[y_top, x_right]
    c = values[y_bottom, x_left]
    d = values[y_bottom, x_right]
    both = (a + b + c + d + 2) >> 2
    horizontal = (a + b + 1) >> 1
    vertical = (a + c + 1) >> 1
    return np.where(fx & fy, both, np.where(fx, horizontal, np.where(fy, vertical, a)))


def sample_positions(e, r, vector):
    """Half positions of the current and next sides: luma (x, y) and chroma (x, y) arrays."""
    dx, dy = vector
    y = 8 * r + np.arange(8)[:, None]
    x = 8 * e + np.arange(8)[None, :]
    m = 4 * e + np.arange(4)[None, :]
    sx = dx >> 1
    current = (2 * x - dx, np.broadcast_to(2 * y - dy, (8, 8)), 2 * m - sx, np.broadcast_to(2 * y - dy, (8, 4)))
    following = (2 * x + dx, np.broadcast_to(2 * y + dy, (8, 8)), 2 * m + sx, np.broadcast_to(2 * y + dy, (8, 4)))
    return current, following


def side_samples(picture, positions):
    luma_x, luma_y, chroma_x, chroma_y = positions
    return (half_sample(picture.luma, luma_x, luma_y), half_sample(picture.cb, chroma_x, chroma_y),
            half_sample(picture.cr, chroma_x, chroma_y))


def blend(current, following, block_class):
    if block_class == COVERING:
        return current
    if block_class == UNCOVERING:
        return following
    return (current + following + 1) >> 1


def interpolate_block(current, next_picture, e, r, vector, block_class):
    """The 32 pix beats of block (e, r): rows top to bottom, pairs left to right."""
    current_positions, next_positions = sample_positions(e, r, vector)
    current_values = side_samples(current, current_positions)
    next_values = side_samples(next_picture, next_positions)
    luma, cb, cr = (blend(c, n, block_class) for c, n in zip(current_values, next_values))
    beats = []
    for row in range(8):
        for pair in range(4):
            beats.append(pack_pixel_pair(luma[row, 2 * pair], cb[row, pair], luma[row, 2 * pair + 1], cr[row, pair]))
    return beats


def clamped_sides(positions, luma_shape):
    """Frame edges at which any neighbour index of these positions is clamped."""
    rows, width = luma_shape
    sides = set()
    for x, y, samples in ((positions[0], positions[1], width), (positions[2], positions[3], width // 2)):
        x0 = x >> 1
        y0 = y >> 1
        if (x0 < 0).any():
            sides.add("left")
        if (x0 + (x & 1) > samples - 1).any():
            sides.add("right")
        if (y0 < 0).any():
            sides.add("top")
        if (y0 + (y & 1) > rows - 1).any():
            sides.add("bottom")
    return sides


def interpolate_frame(frame, words, statistics=None):
    config = frame.config
    width, height = frame_size(config)
    beats = []
    for r in range(height):
        for e in range(width):
            block_class = classify(words, e, r, width, config.class_sad, config.class_vector)
            _, _, vector, _ = unpack_vector_word(words[r * width + e])
            beats += interpolate_block(frame.current, frame.next, e, r, vector, block_class)
            if statistics is not None:
                statistics.classes[block_class] += 1
                current_positions, next_positions = sample_positions(e, r, vector)
                sides = clamped_sides(current_positions, frame.current.luma.shape)
                sides |= clamped_sides(next_positions, frame.current.luma.shape)
                for side in sides:
                    statistics.sample_clamps[side] = statistics.sample_clamps.get(side, 0) + 1
    return beats


# Top level

def check_picture(picture, width, height):
    if picture.luma.shape != (8 * height, 8 * width):
        raise ValueError("luma plane does not match the configured size")
    if picture.cb.shape != (8 * height, 4 * width) or picture.cr.shape != (8 * height, 4 * width):
        raise ValueError("chroma plane does not match the configured size")


def sequence_frames(video, configs):
    """Frames of one sequence: K configurations over K + 1 pictures, the last one only as next.

    The first frame of a sequence has no previous picture, so the current picture is sent as the previous one.
    """
    if len(video) != len(configs) + 1:
        raise ValueError("a sequence of K frames needs K + 1 pictures")
    frames = []
    for index, config in enumerate(configs):
        previous = video[index - 1] if index > 0 else video[index]
        frames.append(FrameInput(config, previous, video[index], video[index + 1]))
    return frames


def check_field(words, width, height):
    """A previous field given by the caller must hold one word a block, each a word that vout_ can give."""
    if len(words) != width * height:
        raise ValueError(f"the previous field has {len(words)} words, the frame {width * height} blocks")
    for index, word in enumerate(words):
        backward, backward_sad, forward, forward_sad = unpack_vector_word(word)
        if word != pack_vector_word(backward, backward_sad, forward, forward_sad):
            raise ValueError(f"previous field word {index} has bits 63..52 set")
        for dx, dy in (backward, forward):
            if abs(dx) > RANGE_X or abs(dy) > RANGE_Y:
                raise ValueError(f"previous field word {index} holds a vector out of range")


def run(frames, early_packets=None, late_packets=None, first_field=None):
    """Tile beats, vin words, expected vout words and pix beats of a stream of frames from reset.

    Each frame's configuration must be the one that the block takes from the stream. first_field is the previous
    field of the first frame, in block order, for a first frame whose configuration packet clears first: it goes
    on vin_ like the field of any frame without first, and the frame's vectors follow from it. Without it, such a
    frame is refused, since no frame of the stream gives its field.
    """
    statistics = Statistics()
    state = UPDATE_RESET
    vin = []
    vout = []
    pix = []
    counts = []
    previous_words = None
    previous_size = None
    if first_field is not None:
        if not frames or frames[0].config.first:
            raise ValueError("a previous field is given for a first frame with first set, which takes none")
        previous_size = frame_size(frames[0].config)
        check_field(first_field, *previous_size)
        previous_words = [int(word) for word in first_field]
    for frame in frames:
        width, height = frame_size(frame.config)
        for picture in (frame.previous, frame.current, frame.next):
            check_picture(picture, width, height)
        if not frame.config.first:
            if previous_words is None or previous_size != (width, height):
                raise ValueError("a frame without first needs the field of a frame of the same size")
            vin += previous_words
        words, _, state = estimate_frame(frame, previous_words, state, statistics)
        vout += words
        pix += interpolate_frame(frame, words, statistics)
        counts.append(width * height)
        previous_words = words
        previous_size = (width, height)
    tile = build_stream(frames, early_packets, late_packets)
    taken = stream_configs(tile)
    expected = [normal_config(frame.config) for frame in frames]
    if taken != expected:
        raise ValueError("the stream gives the frames other configurations than they are computed with")
    return Result(tile, vin, vout, pix, counts, statistics)

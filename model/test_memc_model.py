# Unit tests of the reference model against values worked out by hand from the specification.
import dataclasses

import numpy as np
import pytest

import memc_model as model


def picture(luma, cb, cr):
    return model.Picture(np.array(luma, dtype=np.uint8), np.array(cb, dtype=np.uint8), np.array(cr, dtype=np.uint8))


def ramp_picture(width, height):
    """Luma 16 y + x, Cb 0x80 + m, Cr 0xC0 + m (frames up to 16 pixels high)."""
    y = np.arange(8 * height)[:, None]
    x = np.arange(8 * width)[None, :]
    m = np.arange(4 * width)[None, :]
    return picture((16 * y + x) % 256, np.broadcast_to(0x80 + m, (8 * height, 4 * width)),
                   np.broadcast_to(0xC0 + m, (8 * height, 4 * width)))


# Update register

def test_update_register_steps_from_reset():
    assert model.update_step(0xACE1) == 0x59C3
    assert model.update_step(0x59C3) == 0xB387
    assert model.update_step(0xB387) == 0x670F
    assert model.update_step(0x670F) == 0xCE1E


def test_update_vectors_of_first_two_blocks():
    vectors, state = model.block_updates(0xACE1)
    assert vectors == [(0, -1), (0, -2), (-4, 0)]
    assert state == 0x670F
    vectors, state = model.block_updates(state)
    assert vectors[0] == (4, 0)
    assert state == model.update_step(model.update_step(0xCE1E))


# Candidates and clamping

def test_clamp_at_corner_blocks():
    assert model.clamp_vector((5, -20), 5, 3, 6, 4) == (0, -12)
    assert model.clamp_vector((-40, 3), 5, 3, 6, 4) == (-32, 0)
    assert model.clamp_vector((-3, 7), 0, 0, 6, 4) == (0, 7)
    assert model.clamp_vector((40, 15), 0, 0, 6, 4) == (32, 12)
    assert model.clamp_vector((-9, 9), 1, 1, 3, 3) == (-8, 8)


def test_update_candidate_adds_before_clamping():
    candidates = model.candidate_vectors((32, 0), (0, 0), (0, 0), (0, 0), [(-4, 0), (0, 2), (1, 1)], 4, 0, 6, 4)
    assert candidates == [(8, 0), (0, 0), (0, 0), (0, 0), (8, 0), (0, 2), (8, 1), (0, 0)]


def test_missing_neighbours_give_zero():
    vectors = [[(1, 1), (2, 2), (3, 3)], [(4, 4), (5, 5), (6, 6)]]
    previous = [[(7, 0), (8, 0), (9, 0)], [(10, 0), (11, 0), (12, 0)]]
    assert model.neighbour_vectors(vectors, previous, 0, 0, 3, 2) == ((0, 0), (0, 0), (10, 0), (11, 0))
    assert model.neighbour_vectors(vectors, previous, 2, 0, 3, 2) == ((2, 2), (0, 0), (12, 0), (0, 0))
    assert model.neighbour_vectors(vectors, previous, 1, 1, 3, 2) == ((4, 4), (2, 2), (0, 0), (0, 0))
    assert model.neighbour_vectors(vectors, None, 1, 0, 3, 2) == ((1, 1), (0, 0), (0, 0), (0, 0))


def test_penalties_by_candidate():
    config = model.Config(4, 3, False, penalty_temporal=9, penalty_update=5)
    assert model.candidate_penalties(config) == [0, 0, 9, 9, 5, 5, 5, 0]


# Cost and selection

def test_sad_of_shifted_ramp():
    reference = np.broadcast_to(np.arange(16, dtype=np.uint8)[None, :], (16, 16))
    current = np.broadcast_to(np.arange(1, 17, dtype=np.uint8)[None, :], (16, 16))
    assert model.candidate_sads(current, reference, 0, 0, [(1, 0), (0, 0), (2, 0), (3, 5)]) == [0, 64, 64, 128]


def test_tie_resolved_by_order():
    sads = [9, 7, 3, 3, 5, 6, 6, 7]
    penalties = [0, 0, 4, 4, 2, 2, 2, 0]
    assert model.select_best(sads, penalties) == 1
    assert model.select_best([9, 8, 3, 3, 5, 6, 6, 7], penalties) == 2


def test_first_block_after_reset_takes_left():
    frame = model.FrameInput(model.Config(2, 2, True), ramp_picture(2, 2), ramp_picture(2, 2), ramp_picture(2, 2))
    words, winners, _ = model.estimate_frame(frame, None, model.UPDATE_RESET)
    assert winners[0] == {"backward": 0, "forward": 0}
    assert words[0] == 0


def test_temporal_candidate_from_previous_field():
    rng = np.random.default_rng(7)
    current = picture(rng.integers(0, 256, (16, 16)), np.zeros((16, 8)), np.zeros((16, 8)))
    following = picture(np.roll(current.luma, (2, 3), axis=(0, 1)), np.zeros((16, 8)), np.zeros((16, 8)))
    config = model.Config(2, 2, False, penalty_temporal=5, penalty_update=5)
    previous_words = [0, 0, model.pack_vector_word((0, 0), 0, (3, 2), 0), 0]
    frame = model.FrameInput(config, current, current, following)
    words, winners, _ = model.estimate_frame(frame, previous_words, model.UPDATE_RESET)
    assert winners[0] == {"backward": 0, "forward": 2}
    assert words[0] == 0x40C000000


# Word packing

def test_vector_word_fields():
    word = model.pack_vector_word((-1, -12), 5, (32, 3), 16383)
    assert word == 0x000FFFC680005A7F
    assert model.unpack_vector_word(word) == ((-1, -12), 5, (32, 3), 16383)


def test_pixel_pair_and_422_word():
    assert model.pack_pixel_pair(0x11, 0x22, 0x33, 0x44) == 0x44332211
    pixels = picture([[1, 2, 3, 4]], [[5, 6]], [[7, 8]])
    assert model.word_422(pixels, 0, 0) == 0x0804060307020501


# Configuration header

def test_configuration_header_fields():
    config = model.Config(16, 6, True, penalty_temporal=3, penalty_update=5, class_sad=0x1234, class_vector=0x56)
    assert model.encode_config(config) == 0x561234050301061001


def test_configuration_reserved_bits_and_size_limits():
    config = model.Config(1, 200, False, reserved=(1 << 256) - 1)
    header = model.encode_config(config)
    assert header & ((1 << 72) - 1) == 0xFEC801F1
    assert header >> 72 == (1 << 184) - 1
    assert model.frame_size(config) == (2, 90)


# Packets and stream order

def test_stream_order_after_reset():
    order = model.packet_order([4, 4])
    expected = (
        [("config", 0)] + [("luma", g) for g in range(6)] + [("422", g) for g in range(3)] + [("block", 0)]
        + [("422", 3)]
        + [("luma", 6), ("block", 1), ("422", 4)]
        + [("luma", 7), ("block", 2), ("422", 5)]
        + [("block", 3), ("422", 6)]
        + [("config", 1), ("block", 4), ("422", 7)]
        + [("block", 5), ("block", 6), ("block", 7)]
    )
    assert order == expected


def test_stream_packet_lengths_and_last():
    frames = model.sequence_frames([ramp_picture(2, 2)] * 3, [model.Config(2, 2, True), model.Config(2, 2, False)])
    stream = model.build_stream(frames)
    assert len(stream) == 2 * 1 + 8 * 17 + 8 * 3 + 8 * 25
    assert [last for last, _ in stream[:19]] == [1] + [0] * 16 + [1] + [0]
    assert stream[0][1] == 0x01020201


def block_stream(headers_and_blocks):
    """Tile beats of configuration headers (Config) and current blocks (None), one beat a packet."""
    stream = []
    for item in headers_and_blocks:
        header = model.encode_config(item) if item is not None else model.PACKET_CURRENT_BLOCK
        stream.append((1, header))
    return stream


def test_configuration_taken_at_first_block_of_frame():
    first = model.Config(2, 2, True, penalty_temporal=5)
    later = model.Config(3, 2, False, class_vector=9)
    # two headers after reset, a frame without a header, and a header during a frame for the frame after
    stream = block_stream([model.Config(4, 4, False), first] + [None] * 4 + [None] + [later] + [None] * 3
                          + [None] * 6)
    assert model.stream_configs(stream) == [first, dataclasses.replace(first, first=False), later]


def test_configuration_after_reset_without_header():
    assert model.stream_configs(block_stream([None])) == [model.RESET_CONFIG]
    assert model.RESET_CONFIG == model.Config(160, 90, True)


def test_configuration_header_clamped_and_reserved_dropped():
    header = model.Config(1, 200, True, class_sad=7, reserved=(1 << 256) - 1)
    assert model.stream_configs(block_stream([header, None])) == [model.Config(2, 90, True, class_sad=7)]


def test_stream_config_ignores_payload_beats():
    # a payload beat whose low bits read as a configuration header must not count
    stream = [(0, model.PACKET_LUMA_COLUMN), (1, model.encode_config(model.Config(9, 9, False)))]
    stream += block_stream([model.Config(2, 2, True), None])
    assert model.stream_configs(stream) == [model.Config(2, 2, True)]


def test_stream_of_unannounced_frame_and_late_packet():
    video = [ramp_picture(2, 2)] * 4
    base = model.Config(2, 2, True, penalty_update=3)
    frames = model.sequence_frames(video, [base, dataclasses.replace(base, first=False),
                                           dataclasses.replace(base, first=False, class_sad=11)])
    frames[1].announced = False
    frames[2].announced = False
    late = {5: [[model.encode_config(dataclasses.replace(base, first=False, class_sad=11))]]}
    stream = model.build_stream(frames, None, late)
    configs = sum(1 for index, (_, data) in enumerate(stream)
                  if (index == 0 or stream[index - 1][0]) and data & 0xF == model.PACKET_CONFIG)
    assert configs == 2
    assert model.stream_configs(stream) == [model.normal_config(frame.config) for frame in frames]


def test_run_rejects_frames_that_the_stream_configures_otherwise():
    video = [ramp_picture(2, 2)] * 3
    base = model.Config(2, 2, True)
    frames = model.sequence_frames(video, [base, dataclasses.replace(base, first=False, penalty_update=9)])
    frames[1].announced = False
    with pytest.raises(ValueError):
        model.run(frames)


def test_luma_column_rows():
    previous = ramp_picture(2, 2).luma
    following = previous + 100
    packet = model.luma_column_packet(previous, following, 1, 0)
    assert packet[0] == model.PACKET_LUMA_COLUMN
    assert len(packet) == 17
    assert packet[1] == 0
    assert (packet[7] >> 64) & (2**64 - 1) == 0x1F1E1D1C1B1A1918
    assert packet[8] & (2**64 - 1) == 0x737271706F6E6D6C
    assert packet[15] == 0 and packet[16] == 0


def test_current_block_rows():
    packet = model.current_block_packet(ramp_picture(2, 2).luma, 0, 1)
    assert packet[0] == model.PACKET_CURRENT_BLOCK
    assert packet[2] >> 192 == 0xF7F6F5F4F3F2F1F0
    assert packet[1] & (2**64 - 1) == 0x8786858483828180


def test_422_column_rows_and_padding():
    current = ramp_picture(2, 2)
    packet = model.column_422_packet(current, current, 1, 1)
    assert packet[0] == model.PACKET_422_COLUMN
    assert len(packet) == 25
    assert packet[1] & (2**64 - 1) == 0xC52B852AC4298428
    assert (packet[1] >> 128) & (2**64 - 1) == 0xC53B853AC4398438
    assert packet[15] == 0


def test_422_column_padding_rows():
    current = ramp_picture(2, 2)
    packet = model.column_422_packet(current, current, 1, 0)
    assert packet[21] & (2**64 - 1) == 0xC5EB85EAC4E984E8
    assert packet[21] >> 128 == 0
    assert packet[23] == 0 and packet[24] == 0


# Classification

def classification_row():
    return [
        model.pack_vector_word((0, 0), 10, (0, 0), 10),
        model.pack_vector_word((0, 0), 100, (5, 0), 300),
        model.pack_vector_word((0, 0), 10, (3, 2), 10),
    ]


def test_classifier_thresholds():
    words = classification_row()
    assert model.classify(words, 1, 0, 3, 199, 4) == model.COVERING
    assert model.classify(words, 1, 0, 3, 200, 4) == model.NORMAL
    assert model.classify(words, 1, 0, 3, 199, 5) == model.NORMAL
    swapped = [model.pack_vector_word((0, 0), 300, (5, 0), 100) if index == 1 else word
               for index, word in enumerate(words)]
    assert model.classify(swapped, 1, 0, 3, 199, 4) == model.UNCOVERING


def test_classifier_at_row_ends():
    words = classification_row()
    assert model.classify(words, 0, 0, 3, 0, 4) == model.NORMAL
    left_end = [model.pack_vector_word((0, 0), 0, (0, 0), 50)] + words[1:]
    assert model.classify(left_end, 0, 0, 3, 0, 4) == model.COVERING
    right_end = words[:2] + [model.pack_vector_word((0, 0), 40, (3, 2), 10)]
    assert model.classify(right_end, 2, 0, 3, 0, 3) == model.UNCOVERING
    assert model.classify(right_end, 2, 0, 3, 0, 4) == model.NORMAL


# Interpolation

def test_half_sample_rounding():
    plane = np.array([[10, 13], [21, 22]], dtype=np.uint8)
    positions = [(0, 0), (1, 0), (0, 1), (1, 1), (2, 2), (3, 3)]
    x = np.array([p[0] for p in positions])
    y = np.array([p[1] for p in positions])
    assert model.half_sample(plane, x, y).tolist() == [10, 12, 16, 17, 22, 22]


def test_half_sample_clamps_each_index():
    plane = np.array([[10, 13], [20, 22]], dtype=np.uint8)
    assert model.half_sample(plane, np.array([-1, -1, 3]), np.array([0, -1, 1])).tolist() == [10, 10, 18]


def test_chroma_sample_for_negative_odd_dx():
    x = np.arange(16)[None, :]
    m = np.arange(8)[None, :]
    pixels = picture(np.broadcast_to(3 * x, (16, 16)), np.broadcast_to(10 * m + 1, (16, 8)),
                     np.broadcast_to(200 - 10 * m, (16, 8)))
    normal = model.interpolate_block(pixels, pixels, 1, 0, (-3, 0), model.NORMAL)
    covering = model.interpolate_block(pixels, pixels, 1, 0, (-3, 0), model.COVERING)
    uncovering = model.interpolate_block(pixels, pixels, 1, 0, (-3, 0), model.UNCOVERING)
    assert normal[0] == 0xA01C2919
    assert (covering[0] >> 8) & 0xFF == 51
    assert (uncovering[0] >> 8) & 0xFF == 31
    assert len(normal) == 32


# Top level

def test_run_feeds_each_field_back():
    rng = np.random.default_rng(5)
    video = [picture(rng.integers(0, 256, (16, 24)), rng.integers(0, 256, (16, 12)), rng.integers(0, 256, (16, 12)))
             for _ in range(3)]
    configs = [model.Config(3, 2, True, 1, 2, 3, 4), model.Config(3, 2, False, 1, 2, 3, 4)]
    result = model.run(model.sequence_frames(video, configs))
    assert result.block_counts == [6, 6]
    assert result.vin == result.vout[:6]
    assert len(result.vout) == 12
    assert len(result.pix) == 12 * 32
    for word in result.vout[:6]:
        backward, backward_sad, _, _ = model.unpack_vector_word(word)
        assert backward == (0, 0) and backward_sad == 0


def test_run_rejects_size_change_without_first():
    video = [ramp_picture(2, 2)] * 2 + [ramp_picture(3, 2)] * 2
    configs = [model.Config(2, 2, True), model.Config(3, 2, False)]
    frames = [model.FrameInput(configs[0], video[0], video[0], video[1]),
              model.FrameInput(configs[1], video[2], video[2], video[3])]
    with pytest.raises(ValueError):
        model.run(frames)


# Full 720p workload (model/gen_720p.py)

def test_720p_configuration_packets_before_first_block():
    import gen_720p

    video = [ramp_picture(2, 2)] * 3
    frames = model.sequence_frames(video, [model.Config(2, 2, True), model.Config(2, 2, False)])
    # announced: the configuration header is the stream's first beat
    assert gen_720p.packets_before_first_block(model.build_stream(frames)) == 1
    frames[0].announced = False
    frames[1].announced = False
    stream = model.build_stream(frames)
    assert stream[0] == (0, model.PACKET_LUMA_COLUMN)
    assert gen_720p.packets_before_first_block(stream) == 0
    # a payload beat that reads as a header is not a packet; a header ahead of block 0 is
    assert gen_720p.packets_before_first_block([(0, model.PACKET_LUMA_COLUMN), (1, model.PACKET_CONFIG)]
                                               + block_stream([None])) == 0
    early = {0: [[model.encode_config(model.Config(2, 2, True))]]}
    assert gen_720p.packets_before_first_block(model.build_stream(frames, early)) == 1


def test_720p_frames_take_the_reset_configuration():
    import gen_720p

    frames = gen_720p.frames(720, 3)
    assert [frame.config for frame in frames] == [
        model.Config(160, 90, True),
        model.Config(160, 90, False),
        gen_720p.LATER_CONFIG,
    ]
    assert [frame.announced for frame in frames] == [False, False, True]
    for frame in frames:
        model.check_picture(frame.current, 160, 90)
    # a first frame has no previous picture; each later frame's previous picture is the current one of the frame before
    assert frames[0].previous is frames[0].current
    assert frames[1].previous is frames[0].current and frames[2].previous is frames[1].current
    assert frames[0].next is frames[1].current and frames[1].next is frames[2].current


def test_720p_video_moves_and_repeats():
    import gen_720p

    first = gen_720p.video(720, 3)
    again = gen_720p.video(720, 2)
    other = gen_720p.video(721, 2)
    for a, b in zip(first, again):
        assert np.array_equal(a.luma, b.luma) and np.array_equal(a.cb, b.cb) and np.array_equal(a.cr, b.cr)
    assert not np.array_equal(first[0].luma, other[0].luma)
    # top left corner, away from the objects and the logo: the background moves 4 pixels right and 1 down a picture
    for t in (1, 2):
        assert np.array_equal(first[t].luma[t:100, 4 * t:200], first[0].luma[0:100 - t, 0:200 - 4 * t])
        assert not np.array_equal(first[t].luma[0:100, 0:200], first[0].luma[0:100, 0:200])
    # the first object (256 x 160 pixels from (220, 300)) moves 13 pixels left and 5 down
    assert np.array_equal(first[1].luma[305:465, 207:463], first[0].luma[300:460, 220:476])
    # the logo stays
    assert np.array_equal(first[2].luma[40:88, 1080:1240], first[0].luma[40:88, 1080:1240])


def test_720p_case_files(tmp_path):
    import gen_720p

    result = model.Result(tile=[(0, 2), (1, (1 << 255) | 5)], vin=[], vout=[0x3F, 0x12], pix=list(range(64)),
                          block_counts=[2], statistics=model.Statistics())
    gen_720p.write_case(tmp_path / "case", result, "// test\n")
    lines = {name: (tmp_path / "case" / name).read_text().splitlines() for name in gen_720p.FILES}
    assert lines["meta.hex"] == ["// test", "00000002", "00000000", "00000002", "00000040", "00000001", "00000002"]
    assert lines["tile.hex"] == ["// test", "0" * 64 + "2", "18" + "0" * 62 + "5"]
    assert lines["vin.hex"] == ["// test"]
    assert lines["vout.hex"] == ["// test", "000000000000003f", "0000000000000012"]
    assert lines["pix.hex"][1:3] == ["00000000", "00000001"] and len(lines["pix.hex"]) == 65
    assert not (tmp_path / "case.partial").exists()


# First frame after reset without first (its previous field given on vin_)

def nofirst_frames(first_set=False):
    rng = np.random.default_rng(9)
    video = [picture(rng.integers(0, 256, (16, 24)), rng.integers(0, 256, (16, 12)), rng.integers(0, 256, (16, 12)))
             for _ in range(3)]
    config = model.Config(3, 2, first_set, penalty_temporal=1, penalty_update=2, class_sad=3, class_vector=4)
    return model.sequence_frames(video, [config, dataclasses.replace(config, first=False)])


def test_run_rejects_first_frame_without_first_and_without_field():
    with pytest.raises(ValueError, match="a frame without first needs the field of a frame of the same size"):
        model.run(nofirst_frames())


def test_run_takes_field_of_first_frame_without_first():
    field = [model.pack_vector_word((0, 0), 7, (1, 0), 9)] * 3 + [model.pack_vector_word((-2, 1), 0, (3, -1), 0)] * 3
    frames = nofirst_frames()
    result = model.run(frames, first_field=field)
    # the field leaves on vin_ first, then the field of frame 0 for frame 1
    assert result.vin == field + result.vout[:6]
    assert result.block_counts == [6, 6]
    # frame 0 is computed as any frame without first, with the given field as its previous field
    words, _, state = model.estimate_frame(frames[0], field, model.UPDATE_RESET)
    assert result.vout[:6] == words
    assert result.pix[:6 * 32] == model.interpolate_frame(frames[0], words)
    later, _, _ = model.estimate_frame(frames[1], words, state)
    assert result.vout[6:] == later
    # the configuration packet of frame 0 clears first
    assert model.stream_configs(result.tile)[0].first is False
    assert result.tile[0] == (1, model.encode_config(frames[0].config))


def test_first_frame_vectors_follow_the_given_field():
    # block (0, 0) reads temporal 1 from field block (0, 1); with free temporal candidates the field's vector wins
    rng = np.random.default_rng(8)
    current = picture(rng.integers(0, 256, (16, 16)), np.zeros((16, 8)), np.zeros((16, 8)))
    following = picture(np.roll(current.luma, (2, 3), axis=(0, 1)), np.zeros((16, 8)), np.zeros((16, 8)))
    config = model.Config(2, 2, False, penalty_temporal=0, penalty_update=5)
    frames = [model.FrameInput(config, current, current, following)]
    moving = [0, 0, model.pack_vector_word((0, 0), 0, (3, 2), 0), 0]
    still = [0, 0, 0, 0]
    with_motion = model.run(frames, first_field=moving)
    without = model.run(frames, first_field=still)
    _, _, forward, forward_sad = model.unpack_vector_word(with_motion.vout[0])
    assert forward == (3, 2) and forward_sad == 0
    assert model.unpack_vector_word(without.vout[0])[2] != (3, 2)
    assert with_motion.vin == moving and without.vin == still


def test_run_checks_the_given_field():
    frames = nofirst_frames()
    with pytest.raises(ValueError, match="has 5 words"):
        model.run(frames, first_field=[0] * 5)
    with pytest.raises(ValueError, match="bits 63..52"):
        model.run(frames, first_field=[1 << 52] + [0] * 5)
    with pytest.raises(ValueError, match="out of range"):
        model.run(frames, first_field=[model.pack_vector_word((0, 0), 0, (33, 0), 0)] + [0] * 5)
    with pytest.raises(ValueError, match="first set"):
        model.run(nofirst_frames(first_set=True), first_field=[0] * 6)


def test_nofirst_case_starts_without_first():
    import gen_cases

    frames, early, late, field = gen_cases.nofirst_case()
    result = model.run(frames, early, late, field)
    taken = model.stream_configs(result.tile)
    assert [config.first for config in taken] == [False, False]
    assert (taken[0].width, taken[0].height) == (160, 2)
    # the configuration packet that clears first is the stream's first beat
    assert result.tile[0] == (1, model.encode_config(frames[0].config))
    assert result.vin == list(field) + result.vout[:320]
    # the field decides part of the first frame: a zero field gives other words
    zero = model.run(frames, early, late, [0] * 320)
    assert zero.vout[:320] != result.vout[:320]

# Writes the stimulus and expected output of a full 720p workload (160 x 90 blocks) from the reference model into
# a build folder, for scripts/bench_720p.sh. The first frame after reset takes the reset configuration: no
# configuration packet precedes it. The files are large (about 140 MB for three frames) and are never committed;
# the same seed writes the same files.
import argparse
import dataclasses
import hashlib
import os
import pathlib
import shutil
import sys
import time

import numpy as np

import gen_cases
import memc_model as model

WIDTH = model.RESET_CONFIG.width
HEIGHT = model.RESET_CONFIG.height
DEFAULT_SEED = 720
DEFAULT_FRAMES = 3
FILES = ("meta.hex", "tile.hex", "vin.hex", "vout.hex", "pix.hex")

# Set of the frames from the third on, sent in a configuration packet right before the frame's first block
LATER_CONFIG = model.Config(WIDTH, HEIGHT, False, penalty_temporal=6, penalty_update=12, class_sad=48, class_vector=3)

# Picture content: a textured background that pans, three textured objects that move on it, and a static logo.
# Motion in pixels a frame; the fastest object moves close to the vector range of 32 x 12.
MARGIN = 64
BACKGROUND_PAN = (4, 1)
OBJECTS = (
    # (height, width), start (x, y), step (dx, dy)
    ((160, 256), (220, 300), (-13, 5)),
    ((96, 128), (760, 140), (21, -7)),
    ((64, 96), (900, 560), (-30, 10)),
)
LOGO_SIZE = (48, 160)
LOGO_PLACE = (1080, 40)
# The background is cut from a layer MARGIN pixels larger on each side, so the pan lasts this many pictures
MAX_PICTURES = 2 * MARGIN // max(BACKGROUND_PAN) + 1


def video(seed, count):
    """count pictures of WIDTH x HEIGHT blocks, seeded; a longer video begins with the pictures of a shorter one."""
    if count > MAX_PICTURES:
        raise ValueError(f"at most {MAX_PICTURES} pictures")
    rng = np.random.default_rng(seed)
    background = gen_cases.world(rng, 8 * HEIGHT + 2 * MARGIN, 8 * WIDTH + 2 * MARGIN, ((3, 1.0), (9, 1.5)))
    layers = [gen_cases.world(rng, height, width, ((2, 1.0), (5, 1.0)), low=40, high=255)
              for (height, width), _, _ in OBJECTS]
    logo = gen_cases.world(rng, *LOGO_SIZE, ((1, 1.0), (3, 1.0)), low=0, high=200)
    pictures = []
    for t in range(count):
        origin_x = 2 * MARGIN - BACKGROUND_PAN[0] * t
        origin_y = 2 * MARGIN - BACKGROUND_PAN[1] * t
        planes = gen_cases.crop(background, origin_x, origin_y, WIDTH, HEIGHT).copy()
        for layer, (_, (start_x, start_y), (step_x, step_y)) in zip(layers, OBJECTS):
            gen_cases.paste(planes, layer, start_x + step_x * t, start_y + step_y * t)
        gen_cases.paste(planes, logo, *LOGO_PLACE)
        pictures.append(gen_cases.to_picture(planes))
    return pictures


def frames(seed, count):
    """count frames of one sequence from reset.

    Frame 0 takes the reset set (160 x 90 blocks, first set, every other field zero) and frame 1 keeps it with
    first clear, neither with a configuration packet; later frames take LATER_CONFIG from a packet.
    """
    if count < 2:
        raise ValueError("at least two frames, so that one frame takes a previous field")
    configs = [model.RESET_CONFIG, dataclasses.replace(model.RESET_CONFIG, first=False)]
    configs += [LATER_CONFIG] * (count - 2)
    result = model.sequence_frames(video(seed, count + 1), configs)
    result[0].announced = False
    result[1].announced = False
    return result


def packets_before_first_block(tile):
    """Number of configuration packets in a tile stream before its first current block."""
    count = 0
    header = True
    for last, data in tile:
        if header:
            if data & 0xF == model.PACKET_CURRENT_BLOCK:
                return count
            if data & 0xF == model.PACKET_CONFIG:
                count += 1
        header = bool(last)
    raise ValueError("the stream has no current block")


# Files

def write_lines(path, header, values, digits):
    with open(path, "w") as file:
        file.write(header)
        chunk = 1 << 16
        for start in range(0, len(values), chunk):
            file.write("".join(f"{value:0{digits}x}\n" for value in values[start:start + chunk]))


def write_case(directory, result, header):
    """The five files of a bench case, written into a new folder that replaces directory at the end."""
    directory = pathlib.Path(directory)
    partial = directory.with_name(directory.name + ".partial")
    if partial.exists():
        shutil.rmtree(partial)
    partial.mkdir(parents=True)
    meta = [len(result.tile), len(result.vin), len(result.vout), len(result.pix), len(result.block_counts)]
    write_lines(partial / "meta.hex", header, meta + result.block_counts, 8)
    write_lines(partial / "tile.hex", header, [last << 256 | data for last, data in result.tile], 65)
    write_lines(partial / "vin.hex", header, result.vin, 16)
    write_lines(partial / "vout.hex", header, result.vout, 16)
    write_lines(partial / "pix.hex", header, result.pix, 8)
    if directory.exists():
        shutil.rmtree(directory)
    os.replace(partial, directory)


def digests(directory):
    lines = []
    for name in FILES:
        digest = hashlib.sha256((pathlib.Path(directory) / name).read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}")
    return lines


def main(argv):
    parser = argparse.ArgumentParser(description="Full 720p bench case from the reference model")
    parser.add_argument("--out", required=True, help="case folder to write (replaced if it exists)")
    parser.add_argument("--seed", type=int, default=DEFAULT_SEED)
    parser.add_argument("--frames", type=int, default=DEFAULT_FRAMES, help="frames in the stream, at least 2")
    options = parser.parse_args(argv)
    start = time.monotonic()
    stream = frames(options.seed, options.frames)
    result = model.run(stream)
    if packets_before_first_block(result.tile):
        raise SystemExit("a configuration packet precedes the first current block")
    if model.stream_configs(result.tile)[0] != model.RESET_CONFIG:
        raise SystemExit("frame 0 does not take the reset configuration")
    model_seconds = time.monotonic() - start
    header = (f"// generated by model/gen_720p.py from the reference model, seed {options.seed}, "
              f"{options.frames} frames; not committed\n")
    write_case(options.out, result, header)
    text, _ = gen_cases.summary(f"720p seed {options.seed}", result)
    lines = [text, f"  model {model_seconds:.1f} s, files {time.monotonic() - start - model_seconds:.1f} s"]
    lines += ["  sha256 " + line for line in digests(options.out)]
    (pathlib.Path(options.out) / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1:])

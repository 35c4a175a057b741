#!/usr/bin/env python3
"""Compares a sign-off configuration's static drop feed points with a generated fragment.

    scripts/check_feed_points.py [--root DIR] CONFIG FRAGMENT

CONFIG is a sign-off configuration (signoff/NAME.toml); its `include` key (a path or a list of paths, relative to
the project's root, with $VAR or ${VAR} from its [vars] or the environment, and * allowed) is followed, and so are
the includes of the included files. FRAGMENT is a TOML file with a [power] table, as scripts/write_feed_points.tcl
writes it (signoff/memc_feed_points.toml). The check fails unless power.sources.VDD and power.sources.VSS of the
configuration (taken from whichever of its files holds them) equal the fragment's exactly: the same points
[layer, x, y], each as many times. It also fails where a net's sources stand in more than one file of the
configuration (sign-off lets no file override another), and where a file is missing or cannot be read.
The project's root defaults to the folder above scripts/.
"""

import argparse
import collections
import glob
import os
import re
import sys
import tomllib

NETS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def load(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except FileNotFoundError:
        raise CheckError(f"{path}: no such file")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{path}: cannot be read: {error}")


def expand(text, variables, where):
    def one(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        raise CheckError(f"{where}: include {text!r}: ${name} is neither in [vars] nor in the environment")

    return re.sub(r"\$\{(\w+)\}|\$(\w+)", one, text)


def config_files(path, root, variables=None, seen=None):
    """The configuration and every file it includes, each once, with its parsed contents."""
    seen = set() if seen is None else seen
    real = os.path.realpath(path)
    if real in seen:
        return []
    seen.add(real)
    data = load(path)
    if variables is None:
        variables = data.get("vars", {})
        if not isinstance(variables, dict):
            raise CheckError(f"{path}: [vars] is not a table")
    files = [(path, data)]
    include = data.get("include", [])
    if isinstance(include, str):
        include = [include]
    if not isinstance(include, list) or not all(isinstance(item, str) for item in include):
        raise CheckError(f"{path}: include is neither a path nor a list of paths")
    for item in include:
        name = os.path.join(root, expand(item, variables, path))
        matches = sorted(glob.glob(name)) if "*" in name else [name]
        if not matches:
            raise CheckError(f"{path}: include {item!r} matches no file under {root}")
        for match in matches:
            files.extend(config_files(match, root, variables, seen))
    return files


def points(value, where):
    if not isinstance(value, list) or not value:
        raise CheckError(f"{where}: not a list of feed points")
    counted = collections.Counter()
    for point in value:
        if (
            not isinstance(point, list)
            or len(point) != 3
            or not isinstance(point[0], str)
            or not all(isinstance(number, (int, float)) and not isinstance(number, bool) for number in point[1:])
        ):
            raise CheckError(f"{where}: {point!r} is not [layer, x, y]")
        counted[(point[0], float(point[1]), float(point[2]))] += 1
    return counted


def sources(files):
    """power.sources of each net, from the one file that holds it."""
    found = {}
    for path, data in files:
        power = data.get("power", {})
        table = power.get("sources", {}) if isinstance(power, dict) else {}
        if not isinstance(table, dict):
            raise CheckError(f"{path}: power.sources is not a table")
        for net, value in table.items():
            if net in found:
                raise CheckError(f"power.sources.{net} stands in both {found[net][0]} and {path}")
            found[net] = (path, value)
    return found


def show(point):
    layer, x, y = point
    return f'["{layer}", {x:.2f}, {y:.1f}]'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    parser.add_argument("config")
    parser.add_argument("fragment")
    args = parser.parse_args()
    try:
        config = sources(config_files(args.config, args.root))
        fragment = sources([(args.fragment, load(args.fragment))])
        failed = False
        for net in NETS:
            if net not in fragment:
                raise CheckError(f"{args.fragment}: no power.sources.{net}")
            if net not in config:
                raise CheckError(f"{args.config}: no power.sources.{net} in it or its includes")
            config_path, config_value = config[net]
            want = points(fragment[net][1], f"{args.fragment}: power.sources.{net}")
            have = points(config_value, f"{config_path}: power.sources.{net}")
            missing = want - have
            extra = have - want
            if missing or extra:
                failed = True
                print(
                    f"FAIL {net}: {config_path} has {sum(have.values())} points, {args.fragment} "
                    f"{sum(want.values())}; {sum(missing.values())} only in the fragment, {sum(extra.values())} only in the configuration"
                )
                for point in sorted(missing)[:10]:
                    print(f"  only in the fragment ({missing[point]}x): {show(point)}")
                for point in sorted(extra)[:10]:
                    print(f"  only in the configuration ({extra[point]}x): {show(point)}")
            else:
                print(f"ok {net}: {sum(have.values())} points equal ({config_path})")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    if failed:
        print("check_feed_points: FAIL")
        return 1
    print("check_feed_points: the configuration's feed points equal the fragment's")
    return 0


if __name__ == "__main__":
    sys.exit(main())

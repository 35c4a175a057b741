#!/usr/bin/env python3
"""Compares the transaction lines of two bench logs written with +log=1, line for line.

Each line 'LOG PORT CYCLE DATA...' is one beat that moved at a port. Both logs must come from complete runs
(the bench's last line BENCH PASS, no BENCH FAIL) and hold the same lines in the same order. Prints
CROSSKIT PASS or CROSSKIT FAIL with the first difference, and exits 0 or 1.
"""

import argparse
import collections
import sys

PORTS = ("s_tile", "vin", "vout", "pix")


def read_log(path):
    """Transaction lines with their line numbers, and the problems of the run."""
    problems = []
    transactions = []
    verdict = None
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return [], ["cannot read %s: %s" % (path, error.strerror)]
    for number, line in enumerate(lines, 1):
        if line.startswith("LOG "):
            fields = line.split()
            if len(fields) < 4 or fields[1] not in PORTS or not fields[2].isdigit():
                problems.append("%s:%d: malformed transaction line: %s" % (path, number, line))
            transactions.append((number, line))
        elif line.startswith("BENCH FAIL"):
            problems.append("%s:%d: %s" % (path, number, line))
        if line.strip() and not line.startswith("- "):
            verdict = line.strip()
    if verdict != "BENCH PASS":
        problems.append("%s: the run did not end with BENCH PASS (last line: %s)" % (path, verdict))
    if not transactions:
        problems.append("%s: no transaction lines; was the run made with +log=1?" % path)
    return transactions, problems


def summary(transactions):
    counts = collections.Counter(line.split()[1] for _, line in transactions)
    last = {}
    for _, line in transactions:
        fields = line.split()
        last[fields[1]] = int(fields[2])
    return ", ".join("%s %d (last at cycle %d)" % (port, counts[port], last[port]) for port in PORTS if port in counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="log of the first netlist")
    parser.add_argument("second", help="log of the second netlist")
    arguments = parser.parse_args()

    first, first_problems = read_log(arguments.first)
    second, second_problems = read_log(arguments.second)
    problems = first_problems + second_problems
    if problems:
        for problem in problems:
            print(problem)
        print("CROSSKIT FAIL: %d problem(s) with the logs" % len(problems))
        return 1

    for index in range(min(len(first), len(second))):
        if first[index][1] != second[index][1]:
            print("first difference at transaction %d:" % (index + 1))
            print("  %s:%d: %s" % (arguments.first, first[index][0], first[index][1]))
            print("  %s:%d: %s" % (arguments.second, second[index][0], second[index][1]))
            print("CROSSKIT FAIL")
            return 1
    if len(first) != len(second):
        longer, path = (first, arguments.first) if len(first) > len(second) else (second, arguments.second)
        extra = longer[min(len(first), len(second))]
        print("%s has %d transactions, %s %d; the first extra one:" % (arguments.first, len(first), arguments.second,
                                                                        len(second)))
        print("  %s:%d: %s" % (path, extra[0], extra[1]))
        print("CROSSKIT FAIL")
        return 1

    print("%d transactions identical: %s" % (len(first), summary(first)))
    print("CROSSKIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

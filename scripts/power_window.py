#!/usr/bin/env python3
"""Switching activity of one window of a bench run, from two SAIF files that both start at time 0."""

import re
import sys

HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER) .*\)$")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+) ?(s|ms|us|ns|ps|fs)\)$")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
INSTANCE = re.compile(r"^\(INSTANCE (\S+)$")
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def fail(message):
    print(f"POWER-FAIL {message}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    if len(sys.argv) != 5:
        fail("usage: power_window.py SCOPE UNTIL_START.saif UNTIL_END.saif WINDOW.txt")
    scope = sys.argv[1].split("/")
    early_name, late_name, window_name = sys.argv[2:]
    try:
        early_file, late_file = open(early_name), open(late_name)
    except OSError as error:
        fail(f"missing input: {error}")

    # The SAIF writer counts a toggle for every signal that is 1 at its first sample, so
    # the window is the difference of a file that ends where it opens and one that ends
    # where it closes. Both runs trace the same signals in the same order, so the files
    # are walked in step and every line must match, apart from the figures.
    rows = []
    stack = []
    unit = None
    duration = None
    seen_scope = False
    for number, (early, late) in enumerate(zip(early_file, late_file), 1):
        early, late = early.strip(), late.strip()
        early_net, late_net = NET.match(early), NET.match(late)
        if early_net and late_net:
            name = late_net[1]
            if early_net[1] != name:
                fail(f"line {number} names {early_net[1]} in {early_name} and {name} in {late_name}")
            if any(int(figure) for figure in (early_net[4], early_net[5], late_net[4], late_net[5])):
                fail(f"line {number}: {name} is X or Z in the run")
            high = int(late_net[3]) - int(early_net[3])
            toggles = int(late_net[7]) - int(early_net[7])
            if duration is None or not 0 <= high <= duration or toggles < 0:
                fail(f"line {number}: {name} has no window figures that make sense")
            instances = [entry for entry in stack if entry != "NET"]
            if instances[:len(scope)] == scope:
                rows.append(" ".join([str(toggles), str(high), *instances[len(scope):], plain(name)]))
            continue
        early_duration, late_duration = DURATION.match(early), DURATION.match(late)
        if early_duration and late_duration:
            duration = int(late_duration[1]) - int(early_duration[1])
            if duration <= 0:
                fail(f"{late_name} ends at {late_duration[1]}, not after {early_name} at {early_duration[1]}")
            continue
        if early != late:
            fail(f"line {number} differs between the files: {late[:120]}")
        if late.startswith("//") or HEADER.match(late):
            continue
        timescale = TIMESCALE.match(late)
        if timescale:
            unit = int(timescale[1]) * UNITS[timescale[2]]
            continue
        instance = INSTANCE.match(late)
        if instance:
            stack.append(plain(instance[1]))
            seen_scope |= stack == scope
        elif late == "(NET":
            stack.append("NET")
        elif late == "(SAIFILE":
            continue
        elif late == ")":
            if stack:
                stack.pop()
        else:
            fail(f"line {number} of {late_name} can't be read: {late[:120]}")
    if early_file.readline() or late_file.readline():
        fail(f"{early_name} and {late_name} have different lengths")
    if duration is None or unit is None or not seen_scope or not rows:
        fail(f"{late_name} holds no DURATION, no TIMESCALE, no scope {'/'.join(scope)} or no signal in it")
    # One line a signal: toggles, time high, then the names of the instances above it
    # and its own. OpenSTA's SAIF reader is not used, because it can't take an instance
    # name that holds the divider, as every cell of the top's flattened units does
    # (u_axi/_10052_).
    with open(window_name, "w") as window:
        window.write(f"duration {duration} unit {unit:g}\n")
        window.write("\n".join(rows) + "\n")
    print(f"power: window of {duration} time units, {len(rows)} signals below {'/'.join(scope)}, written to {window_name}")


main()

#!/usr/bin/env python3
"""Check that every object given a clock uncertainty in a constraint file is given one for setup and for hold.

An uncertainty set on a pin or a clock replaces the clock's for both checks, so an object given -hold alone is timed
for setup with none, and one given -setup alone is timed for hold with none. The script reads the files as text:
each set_clock_uncertainty command is taken with its object list as written, and the lists are compared as text, so
two spellings of one object count as two objects. Inter-clock uncertainties (-from, -to and their edge forms) are
keyed by their pair of clocks. A command that it cannot read fails the check.
"""
import argparse
import re
import sys

CHECKS = {"setup", "hold"}
PAIR_FLAGS = {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to"}


def commands(path):
    """Yield (line number, text) of each command, with continued lines joined and comments left out."""
    with open(path, encoding="utf-8") as source:
        lines = source.read().split("\n")
    start, parts = None, []
    for number, line in enumerate(lines, 1):
        if not parts and line.lstrip().startswith("#"):
            continue
        if not parts:
            start = number
        if line.endswith("\\"):
            parts.append(line[:-1])
            continue
        parts.append(line)
        yield start, " ".join(parts).strip()
        parts = []
    if parts:
        yield start, " ".join(parts).strip()


def words(text):
    """Split a command into words, keeping bracketed and braced lists whole."""
    found, word, depth = [], "", 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
            if depth < 0:
                return None
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        return None
    if word:
        found.append(word)
    return found


def uncertainties(path):
    """Map each object list, as written, to the checks that the file gives it an uncertainty for."""
    given, errors = {}, []
    for number, text in commands(path):
        name = text.split(None, 1)[0] if text else ""
        if name == "unset_clock_uncertainty":
            errors.append(f"{path}:{number}: unset_clock_uncertainty is not read by this check")
            continue
        if name != "set_clock_uncertainty":
            continue
        tokens = words(text)
        if tokens is None:
            errors.append(f"{path}:{number}: cannot read the command: {text}")
            continue
        checks, pair, positional = set(), [], []
        rest = tokens[1:]
        while rest:
            token = rest.pop(0)
            if token in ("-setup", "-hold"):
                checks.add(token[1:])
            elif token in PAIR_FLAGS:
                if not rest:
                    errors.append(f"{path}:{number}: {token} without a clock: {text}")
                    break
                pair.append(f"{token} {rest.pop(0)}")
            elif token.startswith("-") and not re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", token):
                errors.append(f"{path}:{number}: unknown option {token}: {text}")
                break
            else:
                positional.append(token)
        else:
            if pair:
                if len(positional) != 1:
                    errors.append(f"{path}:{number}: an inter-clock uncertainty takes one value: {text}")
                    continue
                target = " ".join(pair)
            else:
                if len(positional) != 2:
                    errors.append(f"{path}:{number}: expected a value and an object list: {text}")
                    continue
                target = positional[1]
            given.setdefault(target, set()).update(checks or CHECKS)
    return given, errors


def main():
    parser = argparse.ArgumentParser(description="Every object with a clock uncertainty has it for setup and hold.")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    failed, objects = 0, 0
    for path in args.files:
        given, errors = uncertainties(path)
        for error in errors:
            print(f"sdc_uncertainty: {error}")
        failed += len(errors)
        for target, checks in given.items():
            objects += 1
            missing = sorted(CHECKS - checks)
            if missing:
                print(f"sdc_uncertainty: {path}: {target} has no {' or '.join(missing)} uncertainty")
                failed += 1
    if failed:
        sys.exit(f"sdc_uncertainty: FAIL, {failed} problems in {len(args.files)} files")
    if objects == 0:
        sys.exit(f"sdc_uncertainty: FAIL, no set_clock_uncertainty in {len(args.files)} files")
    print(f"sdc_uncertainty: PASS, {objects} objects in {len(args.files)} files have setup and hold uncertainty")


main()

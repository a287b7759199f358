#!/usr/bin/env python3
import argparse
import re
import sys


def package_batch(path):
    with open(path, encoding="utf-8") as package:
        found = re.findall(r"(?m)^\s*localparam\s+int\s+BATCH\s*=\s*(\d+)\s*;", package.read())
    if len(found) != 1:
        sys.exit(f"sdc_batch: FAIL, {path} states BATCH {len(found)} times, not once")
    return int(found[0])


def sdc_batch(path):
    with open(path, encoding="utf-8") as sdc:
        found = re.findall(r"(?m)^\s*set\s+acc_batch\s+(\S+)\s*$", sdc.read())
    if len(found) != 1 or not found[0].isdigit():
        sys.exit(f"sdc_batch: FAIL, {path} sets acc_batch to a number {len(found)} times, not once")
    return int(found[0])


def main():
    parser = argparse.ArgumentParser(description="Compare the BATCH of the mode constraints with the package's.")
    parser.add_argument("package")
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()
    batch = package_batch(args.package)
    wrong = [path for path in args.sdc if sdc_batch(path) != batch]
    for path in wrong:
        print(f"sdc_batch: {path} sets acc_batch {sdc_batch(path)}, the package BATCH {batch}")
    if wrong:
        sys.exit(f"sdc_batch: FAIL, {len(wrong)} of {len(args.sdc)} constraint files")
    print(f"sdc_batch: PASS, {len(args.sdc)} constraint files at BATCH {batch}")


main()

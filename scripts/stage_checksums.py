#!/usr/bin/env python3
"""Checksums of every stage output of a build, and their comparison between two builds.

    stage_checksums.py list BUILD_RESULTS [--upto STAGE]
    stage_checksums.py compare RESULTS_A RESULTS_B [--upto STAGE]

BUILD_RESULTS is a build's results folder (build/rfc). The stages are listed in flow order; --upto ends the list
at the named stage, for a build that was stopped there. Every listed file must exist: a missing one fails the
command, as does any difference in compare, which names the first stage that differs.

Two outputs carry the time they were written, and their checksum leaves it out: the SPEF's *DATE line, and the
modification and access times of the GDS library and structure headers (BGNLIB, BGNSTR), which are zeroed
record by record. Every other byte counts.
"""
import argparse
import hashlib
import os
import sys

# Flow order: the file each stage writes, as flow/*.mk and flow/*.tcl name them.
STAGES = [
    ("synthesis", "1_synth.v"),
    ("floorplan", "2_1_floorplan.odb"),
    ("power grid", "2_floorplan.odb"),
    ("scan swap", "3_1_scan.odb"),
    ("global placement", "3_2_global.odb"),
    ("placement", "3_place.odb"),
    ("scan stitch", "3_4_scan.odb"),
    ("clock tree", "4_1_tree.odb"),
    ("functional repair", "4_2_func.odb"),
    ("shift-mode repair", "4_cts.odb"),
    ("global route", "5_1_grt.odb"),
    ("detailed route", "5_route.odb"),
    ("ECO", "5_3_eco.odb"),
    ("final", "6_final.odb"),
    ("final netlist", "6_final.v"),
    ("final parasitics", "6_final.spef"),
    ("final DEF", "6_final.def"),
    ("GDS", "6_final.gds"),
    ("view SS", "views/rfc_SS.lib"),
    ("view TT", "views/rfc_TT.lib"),
    ("view FF", "views/rfc_FF.lib"),
    ("view LEF", "views/rfc.lef"),
]


def stages_upto(last):
    if last is None:
        return STAGES
    files = [name for _, name in STAGES]
    if last not in files:
        sys.exit(f"unknown stage file {last}; known: {' '.join(files)}")
    return STAGES[: files.index(last) + 1]


GDS_DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR: twelve 2-byte date fields


def gds_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"{path}: truncated GDS record at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length < 4 or offset + length > len(data):
            sys.exit(f"{path}: bad GDS record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in GDS_DATED:
            if length != 28:
                sys.exit(f"{path}: dated GDS record of {length} bytes at byte {offset}")
            record = record[:4] + bytes(24)
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB; what follows is padding
            break
    return digest.hexdigest()


def md5(path):
    if path.endswith(".gds"):
        return gds_md5(path)
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        if path.endswith(".spef"):
            for line in handle:
                if not line.startswith(b"*DATE"):
                    digest.update(line)
        else:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    return digest.hexdigest()


def checksums(folder, stages):
    found = []
    missing = []
    for stage, name in stages:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            missing.append(path)
            found.append((stage, name, None))
        else:
            found.append((stage, name, md5(path)))
    return found, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["list", "compare"])
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--upto")
    args = parser.parse_args()
    stages = stages_upto(args.upto)
    if args.mode == "list":
        if len(args.folders) != 1:
            sys.exit("list takes one results folder")
        found, missing = checksums(args.folders[0], stages)
        for stage, name, digest in found:
            print(f"{name:20s} {digest or 'MISSING':32s} {stage}")
        for path in missing:
            print(f"missing: {path}", file=sys.stderr)
        return 1 if missing else 0
    if len(args.folders) != 2:
        sys.exit("compare takes two results folders")
    first, missing_a = checksums(args.folders[0], stages)
    second, missing_b = checksums(args.folders[1], stages)
    first_difference = None
    differ = 0
    print(f"{'stage file':20s} {'A':32s} {'B':32s} result")
    for (stage, name, a), (_, _, b) in zip(first, second):
        if a is None or b is None:
            result = "MISSING"
        elif a == b:
            result = "equal"
        else:
            result = "DIFFER"
            differ += 1
            if first_difference is None:
                first_difference = f"{name} ({stage})"
        print(f"{name:20s} {a or 'MISSING':32s} {b or 'MISSING':32s} {result}")
    for path in missing_a + missing_b:
        print(f"missing: {path}", file=sys.stderr)
    if missing_a or missing_b:
        print(f"FAIL: {len(missing_a) + len(missing_b)} stage files missing")
        return 1
    if differ:
        print(f"FAIL: {differ} of {len(stages)} stage files differ; first: {first_difference}")
        return 1
    print(f"PASS: {len(stages)} of {len(stages)} stage files equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

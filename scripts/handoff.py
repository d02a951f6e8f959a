#!/usr/bin/env python3
# ==========================================================================
# handoff.py  Hand-off copies, parasitics, stage records and manifest
# ==========================================================================
import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ("ss", "tt", "ff")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    described = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=12"],
                               capture_output=True, text=True)
    if described.returncode != 0:
        sys.exit("handoff: no git commit to record")
    return described.stdout.strip()


# The record names the commit checked out when the stage ran and every file
# that it wrote, relative to the hand-off folder.
def write_record(folder, stage, files):
    records = os.path.join(folder, "stages")
    os.makedirs(records, exist_ok=True)
    lines = [f"commit {commit()}"]
    for path in files:
        relative = os.path.relpath(path, folder)
        if not os.path.isfile(path):
            sys.exit(f"handoff: stage {stage} did not write {relative}")
        lines.append(f"file {relative}")
    with open(os.path.join(records, f"{stage}.record"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def copy_files(folder, pairs):
    written = []
    for pair in pairs:
        source, target = pair.split("=", 1)
        target = os.path.join(folder, target)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        print(f"handoff: {source} -> {target}")
        written.append(target)
    return written


# --------------------------------------------------------------------------
# Subcommands
# --------------------------------------------------------------------------

def command_copy(arguments):
    written = copy_files(arguments.dir, arguments.pairs)
    write_record(arguments.dir, arguments.stage, written)


def command_record(arguments):
    write_record(arguments.dir, arguments.stage, [os.path.join(arguments.dir, name) for name in arguments.files])


# Sign-off extracts each corner of a level into parasitics/SS.spef and the
# rest, but only its last run's layout. Those files are taken when that run
# read the very DEF that the hand-off carries, and the flow's own extraction
# of the final database otherwise. The kit's extraction rules hold one
# model, so every corner gets the same extraction in the second case.
def command_spef(arguments):
    level = arguments.level
    source = None
    report = os.path.join(arguments.signoff, "report.json")
    if os.path.isfile(report):
        with open(report) as handle:
            inputs = json.load(handle).get("inputs", {})
        files = {corner: os.path.join(arguments.signoff, "parasitics", f"{corner.upper()}.spef") for corner in CORNERS}
        if inputs.get(arguments.def_file) != sha256(arguments.def_file):
            print(f"handoff: {level}: the last sign-off read another {arguments.def_file}, so its parasitics are not used")
        elif not all(os.path.isfile(path) for path in files.values()):
            print(f"handoff: {level}: the last sign-off left no parasitics for every corner")
        else:
            source = files
            print(f"handoff: {level}: parasitics of the last sign-off, which read this {arguments.def_file}")
    else:
        print(f"handoff: {level}: no sign-off report in {arguments.signoff}")
    if source is None:
        source = {corner: arguments.flow_spef for corner in CORNERS}
        print(f"handoff: {level}: the flow's extraction {arguments.flow_spef} for every corner")
    pairs = [f"{source[corner]}={level}/{level}_{corner}.spef" for corner in CORNERS]
    written = copy_files(arguments.dir, pairs)
    write_record(arguments.dir, arguments.stage, written)


# Every file of the hand-off must be claimed by exactly one stage record.
def command_manifest(arguments):
    folder = arguments.dir
    records = os.path.join(folder, "stages")
    claimed = {}
    for name in sorted(os.listdir(records)):
        if not name.endswith(".record"):
            continue
        stage = name[:-len(".record")]
        made_by = None
        with open(os.path.join(records, name)) as handle:
            for line in handle:
                key, value = line.rstrip("\n").split(" ", 1)
                if key == "commit":
                    made_by = value
                elif value in claimed:
                    sys.exit(f"handoff: {value} is claimed by {claimed[value][0]} and {stage}")
                else:
                    claimed[value] = (stage, made_by)

    present = set()
    for root, dirs, files in os.walk(folder):
        dirs[:] = [name for name in dirs if os.path.join(root, name) != records]
        for name in files:
            relative = os.path.relpath(os.path.join(root, name), folder)
            if relative != "MANIFEST":
                present.add(relative)
    unclaimed = sorted(present - set(claimed))
    missing = sorted(set(claimed) - present)
    if unclaimed or missing:
        for path in unclaimed:
            print(f"handoff: {path} was written by no stage")
        for path in missing:
            print(f"handoff: {path} is missing")
        sys.exit("handoff: FAIL, the folder does not match the stage records")

    rows = [(path, claimed[path][0], claimed[path][1], sha256(os.path.join(folder, path))) for path in sorted(claimed)]
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    lines = ["# MANIFEST  Replay distributor hand-off views",
             "# file, stage, commit that made it, sha256"]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row[:3], widths)) + "  " + row[3])
    with open(os.path.join(folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: MANIFEST lists {len(rows)} files")


def main():
    parser = argparse.ArgumentParser(prog="handoff.py")
    parser.add_argument("--dir", required=True, help="hand-off folder")
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("copy")
    copy.add_argument("--stage", required=True)
    copy.add_argument("pairs", nargs="+", metavar="SOURCE=TARGET")
    copy.set_defaults(run=command_copy)

    record = commands.add_parser("record")
    record.add_argument("--stage", required=True)
    record.add_argument("files", nargs="+")
    record.set_defaults(run=command_record)

    spef = commands.add_parser("spef")
    spef.add_argument("--stage", required=True)
    spef.add_argument("--level", required=True)
    spef.add_argument("--def", dest="def_file", required=True)
    spef.add_argument("--signoff", required=True)
    spef.add_argument("--flow-spef", required=True)
    spef.set_defaults(run=command_spef)

    manifest = commands.add_parser("manifest")
    manifest.set_defaults(run=command_manifest)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Writes MANIFEST for the hand-off folder from the record of the stages that made its files."""

import argparse
import hashlib
import os
import sys

NOTES = """\
Notes

Abstract (vam.lef). write_abstract_lef -bloat_occupied_layers gives every signal
pin on its edge and layer, the VDD, VSS and VDDS pins on M9, and an obstruction
over the whole outline on M1 to M9, since the block routes signals up to M7 and
its grid reaches M9. That obstruction covers the macro field and the sensor
region, so nothing is added after the writer.

Supplies. The timing models carry no pg_pin groups. Every signal pin belongs to
VDD and VSS. VDDS (0.7 V) feeds only the sensor inside the block, and VSS is
common to both supplies.

Timing models. Each mode and corner has a late model (vam_CORNER.lib for
function, vam_shift_CORNER.lib for scan shift) and an early model
(vam_early_CORNER.lib, vam_shift_early_CORNER.lib) with the same arcs. The top
reads the late model with read_liberty -max, for setup, and the early model
with read_liberty -min, for hold. Each late model is written by
write_timing_model in an OpenROAD session of its own, with only that corner's
libraries and one mode's constraints, on the final database with final.spef,
with the clocks propagated. The writer sets the port delays and the derates
aside, and the SDC's port driver and port load are skipped, so input checks
start from an ideal edge at the port and clock-to-output tables count only the
load they are looked up at. The SRAMs have one typical view, which is read at
every corner.

The early models are generated files. write_timing_model gives each output the
latest clock-to-output arrival only, so flow/early_model.py copies the late
model and moves each clock-to-output table to the earliest arrival at the
port's own capacitance, taken in the same session without derates. The table
keeps the late model's slope over the load, and the output slews are the late
model's. Setup and hold are the same in both models. A hold figure is the
latest clock arrival at the register plus its hold time less the earliest
data arrival, for the worst register, so the early model's hold check is not
optimistic.

Function models hold test_mode and scan_en at 0. Shift models hold test_mode
at 1 and leave scan_en free, because they alone carry the setup and hold of
scan_en itself, which both modes' constraints hold constant. make check-views
writes shift models with scan_en held at 1 into its own folder and compares
them with these.

Input setup and hold are single values, so they do not change with the slew
that the top gives.

Netlists. final.v leaves out the tap, fill and decap cells; final_physical.v
holds every cell. Both are written from final.odb.

Parasitics (final.spef). Sign-off extracts this kit with one set of rules for
the slow, typical and fast corners, so the one SPEF serves all three. It is
the flow's extraction with the platform's rcx_patterns.rules.

Constraints (vam_MODE_CORNER.sdc). Each file stands alone: it sources no other
file and reads no environment variable. The mode's port budgets count from the
clock arrival at a reference register near the mean, which differs by corner,
so every corner has its own file. Each port delay is a plain number in ps from
the clock edge at the port, with the budget and the arrival written beside it.
"""


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    records = {}
    record_path = os.path.join(arguments.folder, "logs", "made.tsv")
    with open(record_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{record_path}: unparsed line: {line.strip()}")
            records[fields[0]] = fields[1:]

    rows = []
    for name in arguments.files:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path):
            sys.exit(f"{path} is missing")
        if name not in records:
            sys.exit(f"{name} has no record in {record_path}")
        stage, commit, made = records[name]
        rows.append((name, os.path.getsize(path), digest(path), stage, commit, made))

    with open(os.path.join(arguments.folder, "MANIFEST"), "w") as output:
        output.write("vam hand-off views\n\n")
        output.write(f"Made from the final database in {os.path.abspath(arguments.flow)}.\n")
        output.write("Each line gives the file, its size in bytes, its SHA-256, the stage that made it,\n")
        output.write("and the commit and UTC time of that stage (-dirty: the tree had changes). For a\n")
        output.write("copied file they are those of the copy, since the flow folder keeps no commit.\n\n")
        for name, size, sha, stage, commit, made in rows:
            output.write(f"{name}\n  {size} bytes  sha256 {sha}\n  {stage}\n  {commit}  {made}\n")
        output.write("\n" + NOTES)
    print(f"wrote {os.path.join(arguments.folder, 'MANIFEST')}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# write_manifest.py   Generates the hand-off manifest of both revisions
# ============================================================================
# Run from the project root after make views and the release sign-off, as
# make handoff does: python3 scripts/write_manifest.py [--report NAME]

import argparse
import hashlib
import json
import re
import struct
import sys
from pathlib import Path

HANDOFF = Path("handoff")
DESIGN = "curlew_cfe"

# Hand-off folder, build folder and the target that builds it, base first
REVISIONS = (
    (HANDOFF / "base", Path("build") / DESIGN, "finish"),
    (HANDOFF / "pulse_reject", Path("build") / f"{DESIGN}_eco", "eco"),
)

VIEWS = (
    f"{DESIGN}.lef",
    f"{DESIGN}_func_fast.lib",
    f"{DESIGN}_func_slow.lib",
    f"{DESIGN}_shift_fast.lib",
    f"{DESIGN}_shift_slow.lib",
    f"{DESIGN}_func.sdc",
    f"{DESIGN}_shift.sdc",
    f"{DESIGN}_pins.txt",
)

BUILT = (
    "6_final.odb",
    "6_final.gds",
    "6_final.v",
    "6_final_FF.spef",
    "6_final_SS.spef",
    "6_final_TT.spef",
)

GDS_BGNLIB = 0x01
GDS_BGNSTR = 0x05
GDS_ENDLIB = 0x04
SPEF_DATE = re.compile(rb"^\*DATE .*\n", re.MULTILINE)


class ManifestError(Exception):
    pass


# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# KLayout writes the time of the stream-out as the modification and access
# dates of the library and of every structure. They are zeroed for the
# content sum.
def gds_content(data):
    content = bytearray(data)
    position = 0
    while position < len(content):
        if position + 4 > len(content):
            raise ManifestError("GDS record header cut short")
        length, record = struct.unpack_from(">HB", content, position)
        if length < 4:
            raise ManifestError(f"GDS record of {length} bytes at {position}")
        if record in (GDS_BGNLIB, GDS_BGNSTR):
            content[position + 4:position + 28] = bytes(24)
        position += length
        if record == GDS_ENDLIB:
            break
    else:
        raise ManifestError("GDS stream has no ENDLIB")
    return bytes(content)


def spef_content(data):
    header = data[:4096]
    match = SPEF_DATE.search(header)
    if match is None:
        raise ManifestError("SPEF header has no *DATE line")
    return data[:match.start()] + data[match.end():]


STAMPS = {
    ".gds": ("BGNLIB, BGNSTR dates", gds_content),
    ".spef": ("``*DATE`` line", spef_content),
}


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def row(path, target):
    if not path.is_file():
        raise ManifestError(f"{path} is missing")
    data = path.read_bytes()
    digest = hashlib.sha256(data).hexdigest()
    stamp, content = "none", "as file"
    if path.suffix in STAMPS:
        stamp, strip = STAMPS[path.suffix]
        try:
            content = hashlib.sha256(strip(data)).hexdigest()
        except ManifestError as error:
            raise ManifestError(f"{path}: {error}") from None
    elif path.suffix == ".json":
        stamp, content = "check times", "not stripped"
    return (path.as_posix(), str(len(data)), target, stamp, digest, content)


def handoff_rows(report):
    rows = []
    for folder, _, _ in REVISIONS:
        expected = set(VIEWS) | {report}
        present = {path.name for path in folder.iterdir()} if folder.is_dir() else set()
        missing = sorted(expected - present)
        if missing:
            raise ManifestError(f"{folder} has no {', '.join(missing)}")
        for name in sorted(present):
            rows.append(row(folder / name, "signoff" if name == report else "views"))
    return rows


def built_rows():
    rows = []
    for _, build, stage in REVISIONS:
        for name in BUILT:
            rows.append(row(build / name, stage))
    return rows


# The release report lists the sums of the files that it judged, so a report
# from another build is seen here.
def judged(report, rows):
    sums = {path: digest for path, size, target, stamp, digest, content in rows}
    lines = []
    for folder, build, _ in REVISIONS:
        path = folder / report
        try:
            inputs = json.loads(path.read_text())["inputs"]
        except (ValueError, KeyError) as error:
            raise ManifestError(f"{path} is no sign-off report: {error}") from None
        for name in ("6_final.odb", "6_final.gds"):
            built = (build / name).as_posix()
            if built not in inputs:
                verdict = "is not named in it"
            elif inputs[built] == sums[built]:
                verdict = "matches"
            else:
                verdict = "differs from the file that the report judged"
                print(f"WARNING manifest: {built} {verdict} ({path})", file=sys.stderr)
            lines.append(f"- ``{built}`` {verdict} (``{path.as_posix()}``).")
    return lines


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

HEADINGS = ("File", "Bytes", "Target", "Stamp", "SHA-256", "SHA-256 without stamp")


def table(rows):
    widths = [max(len(cell) for cell in column) for column in zip(HEADINGS, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(HEADINGS, widths)).rstrip(), rule]
    for cells in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def manifest(report):
    committed = handoff_rows(report)
    built = built_rows()
    title = "Curlew-CFE hand-off manifest"
    lines = [
        ".. Generated by scripts/write_manifest.py (make handoff). Do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        "1. Committed views",
        "==================",
        "",
        "The following table lists the hand-off folder of each revision, which",
        "``make handoff`` copies from the views that ``make views`` writes, with",
        "the sign-off report of the release run. The report is the record of",
        "one run, and its check times differ from run to run.",
        "",
        *table(committed),
        "",
        "2. Built files",
        "==============",
        "",
        "The following table lists the files that each revision's build writes",
        "and that are not committed. A stamp is a date that changes at every",
        "build, so the last column gives the sum of the content without it. The",
        "three SPEF files of a revision differ only in their stamps, because the",
        "kit has one set of extraction rules.",
        "",
        *table(built),
        "",
        "3. Sign-off report",
        "==================",
        "",
        "Each report gives the sums of the database and GDS that it judged.",
        "",
        *judged(report, committed + built),
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off manifest of both revisions.")
    parser.add_argument("--report", default="signoff_report.json",
                        help="file name of the sign-off report in each hand-off folder")
    parser.add_argument("--output", default=str(HANDOFF / "manifest.rst"))
    arguments = parser.parse_args()

    try:
        text = manifest(arguments.report)
    except (ManifestError, OSError) as error:
        print(f"FAIL manifest: {error}", file=sys.stderr)
        return 1

    Path(arguments.output).write_text(text)
    print(f"PASS manifest: written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

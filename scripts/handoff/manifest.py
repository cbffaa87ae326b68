"""Check the hand-off folder and write its manifest.

Usage: manifest.py HANDOFF_DIR LABEL TOP_ODB CARRIER_ODB RC_RULES

Every view below must be there and hold more than its header. The manifest
lists each file with its size and sha256, the databases the views came
from, and what is not delivered.
"""
import hashlib
import json
import pathlib
import re
import sys

CORNERS = (("slow", "SS"), ("fast", "FF"), ("typical", "TT"))

# path, description, text that the file must contain
VIEWS = [
    ("snowbell/snowbell.gds", "top layout, partitions merged", None),
    ("snowbell/snowbell.lef", "top abstract: signal pins on M4 and M5, obstructions on M1 to M7, VDD and VSS on M8 and M9", r"^MACRO snowbell$"),
    ("snowbell/snowbell.v", "top netlist, partitions and SRAMs as instances", r"^module snowbell"),
    ("snowbell/snowbell.spef", "top parasitics, the one extraction", r'^\*DESIGN "snowbell"'),
    ("snowbell/scan_chains.txt", "top scan chains 16 to 19", r"^# chain 16 "),
    ("snowbell/pin_map.txt", "top pins by edge and layer", r"^Signal pins by edge and layer"),
    ("snowbell/gds_cells.txt", "cells of the top GDS", r"^block\s+carrier, 4 placed"),
    ("snowbell/sdc/modes.txt", "SDC files of each mode", r"^func:"),
    ("carrier/carrier.gds", "partition layout", None),
    ("carrier/carrier.lef", "partition abstract", r"^MACRO carrier$"),
    ("carrier/carrier.v", "partition netlist", r"^module carrier"),
    ("carrier/carrier.spef", "partition parasitics, the one extraction", r'^\*DESIGN "carrier"'),
    ("carrier/scan_chains.txt", "partition scan chains 0 to 3", r"^# chain 0 "),
    ("carrier/pin_map.txt", "partition pins by edge and layer", r"^Signal pins by edge and layer"),
    ("carrier/gds_cells.txt", "cells of the partition GDS", r"^top cell\s+carrier"),
    ("clock/crossing_skew.txt", "crossing skew, insertion and domain skew at SS and FF", r"^Result: "),
    ("clock/clock_slow.tsv", "flat clock figures at SS", r"^crossing\t"),
    ("clock/clock_fast.tsv", "flat clock figures at FF", r"^crossing\t"),
    ("clock/clock_slow.log", "flat timing and clock report at SS", r"^flat clock report|^FAIL: \d+ limits missed"),
    ("clock/clock_fast.log", "flat timing and clock report at FF", r"^flat clock report|^FAIL: \d+ limits missed"),
]
for corner, tag in CORNERS:
    VIEWS.append((f"snowbell/snowbell_{corner}.lib", f"top timing model at {tag}, written alone",
                  rf"^library \(snowbell_{corner}\)"))
    VIEWS.append((f"carrier/carrier_{corner}.lib", f"partition timing model at {tag}, written alone",
                  rf"^library \(carrier_{corner}\)"))


def fail(message):
    sys.exit(f"FAIL: manifest: {message}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def holds(path, pattern):
    expression = re.compile(pattern, re.M)
    with open(path, errors="replace") as handle:
        return expression.search(handle.read()) is not None


def judged_by(level, odb, sha):
    report = pathlib.Path(f"build/signoff/{level}/report.json")
    if not report.is_file():
        return f"no sign-off report at {report}"
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError):
        return f"{report} cannot be read"
    judged = data.get("inputs", {}).get(odb)
    if judged is None:
        return f"{report} names no {odb}"
    if judged == sha:
        return f"judged by the sign-off run in {report.parent} ({data.get('verdict')})"
    return f"NOT the database of the sign-off run in {report.parent}"


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    handoff, label, top_odb, carrier_odb, rules = sys.argv[1:]
    root = pathlib.Path(handoff)

    # Views
    problems = []
    for relative, _, pattern in VIEWS:
        path = root / relative
        if not path.is_file():
            problems.append(f"{relative} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{relative} is empty")
        elif pattern and not holds(path, pattern):
            problems.append(f"{relative} lacks {pattern!r}")
    modes = root / "snowbell/sdc/modes.txt"
    sdc_files = []
    if modes.is_file():
        for line in modes.read_text().splitlines():
            match = re.match(r"^  (sdc/\S+)(?:\s|$)", line)
            if match and match.group(1) not in sdc_files:
                sdc_files.append(match.group(1))
        if not sdc_files:
            problems.append("snowbell/sdc/modes.txt lists no file")
        for name in sdc_files:
            path = root / "snowbell" / name
            if not path.is_file() or path.stat().st_size == 0:
                problems.append(f"snowbell/{name} is missing or empty")
    if problems:
        for problem in problems:
            print(f"FAIL: manifest: {problem}")
        fail(f"{len(problems)} views missing or incomplete")

    # RC corners
    # One rule set with one density model is one RC corner. Should the kit
    # gain more, the hand-off must extract each of them.
    rules_path = pathlib.Path(rules)
    others = sorted(str(path) for path in rules_path.parent.glob("*.rules") if path != rules_path)
    if not rules_path.is_file():
        fail(f"no RC rules at {rules}")
    models = len(re.findall(r"^DensityModel\s", rules_path.read_text(errors="replace"), re.M))
    if others or models != 1:
        fail(f"the kit now has {models} density models in {rules} and other rules {others}: extract one SPEF a corner")

    # Sources
    sources = []
    for level, odb in (("snowbell", top_odb), ("carrier", carrier_odb)):
        if not pathlib.Path(odb).is_file():
            fail(f"no database at {odb}")
        sha = digest(odb)
        sources.append(f"  {odb}\n    sha256 {sha}\n    {judged_by(level, odb, sha)}")

    files = sorted(path for path in root.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    described = {relative: text for relative, text, _ in VIEWS}
    for name in sdc_files:
        described[f"snowbell/{name}"] = "mode constraints as sign-off reads them"

    lines = [
        "Hand-off views of snowbell",
        f"Generated by scripts/handoff/manifest.py (make handoff), {label}.",
        "",
        "Built from these databases and their results, with no flow stage run again:",
        *sources,
        "",
        "Corners: SS, FF and TT of the kit's NLDM libraries. Each Liberty file was written in a",
        "session that loaded its corner alone. The SRAMs have one typical view in the kit, which",
        "every corner reads.",
        "",
        "Parasitics: snowbell.spef and carrier.spef are the one extraction of each level, made by",
        "OpenRCX in the flow's final report with the kit's only rule set, which has one density",
        f"model ({rules}). That RC corner is neither a maximum nor",
        "a minimum one and is taken as nominal interconnect. There is no max-RC or min-RC",
        "extraction, so no SS or FF SPEF is delivered, and the one file serves every corner, as in",
        "sign-off (its SS.spef, TT.spef and FF.spef are one extraction under three names).",
        "",
        "Not delivered:",
        "  SPEF at SS (max RC) and at FF (min RC): the kit has no rules for them",
        "  layout of fakeram_256x64 and fakeregfile_128x64: the kit gives them as LEF and Liberty",
        "    only, so their cells are empty in snowbell.gds (see snowbell/gds_cells.txt)",
        "",
        f"{'size (bytes)':>14}  {'sha256':<64}  file",
    ]
    for path in files:
        relative = str(path.relative_to(root))
        text = described.get(relative, "")
        lines.append(f"{path.stat().st_size:>14}  {digest(path)}  {relative}" + (f"  ({text})" if text else ""))
    (root / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(files)} files, {len(VIEWS) + len(sdc_files)} views checked, written to {root / 'MANIFEST.txt'}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the yield-approved Liberty for the router from the installed ASAP7 kit."""

import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

FAMILIES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}

# lvt carries the flip-flops, clock gates and most logic; rvt gives synthesis a
# low-leakage twin for slack-rich paths; slvt logic is kept for the few late paths
# and is capped by the cell audit, since its sequential cells are not approved
DEFAULT_FLAVOURS = ["LVT", "RVT", "SLVT"]
CORNERS = ["SS", "TT", "FF"]

TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|//[^\n]*|[{};]', re.S)
GROUP_HEAD = re.compile(r'(\w+)\s*\((.*)\)\s*$', re.S)
DRIVE_BELOW_ONE = re.compile(r"xp\d+")
AND_OR_INVERT = re.compile(r"^(?:AOI\d+|OAI\d+|(?:[AO]\d+)+I)x")


def open_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt", encoding="utf-8") as handle:
            return handle.read()
    return path.read_text(encoding="utf-8")


def child_groups(text, start, end):
    """Groups directly inside text[start:end]: (kind, name, head_start, body_start, close)."""
    groups = []
    depth = 0
    statement_start = start
    open_at = None
    head = None
    for match in TOKEN.finditer(text, start, end):
        token = match.group()
        if token == "{":
            if depth == 0:
                head_start = statement_start
                while text[head_start].isspace():
                    head_start += 1
                head = (head_start, match.start())
                open_at = match.end()
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise ValueError(f"unbalanced braces near offset {match.start()}")
            if depth == 0:
                words = text[head[0]:head[1]]
                words = TOKEN.sub(lambda m: "" if m.group().startswith("/") else m.group(), words).strip()
                parsed = GROUP_HEAD.search(words)
                if parsed is None:
                    raise ValueError(f"unreadable group head {words[:60]!r}")
                groups.append((parsed.group(1), parsed.group(2).strip().strip('"'), head[0], open_at, match.end()))
                statement_start = match.end()
        elif token == ";":
            if depth == 0:
                statement_start = match.end()
        elif depth == 0 and token.startswith("/"):
            statement_start = match.end()
    if depth != 0:
        raise ValueError("library ends inside a group")
    return groups


def cell_facts(text, body_start, close):
    inputs = 0
    sequential = []
    for kind, _name, _head, inner, inner_close in child_groups(text, body_start, close - 1):
        if kind == "pin":
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text[inner:inner_close])
            if direction is None:
                raise ValueError("pin without direction")
            if direction.group(1) == "input":
                inputs += 1
        elif kind in ("ff", "ff_bank"):
            sequential.append("flip-flop")
        elif kind in ("latch", "latch_bank"):
            sequential.append("latch")
    body = text[body_start:close]
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        sequential = ["clock gate"]
    return inputs, sequential


def removal_reasons(cell, flavour, inputs, sequential):
    reasons = []
    if not sequential and DRIVE_BELOW_ONE.search(cell):
        reasons.append("drive_below_x1")
    if AND_OR_INVERT.match(cell) and inputs > 4:
        reasons.append("and_or_invert_over_4_inputs")
    if flavour == "SLVT" and sequential:
        reasons.append("slvt_" + sequential[0].replace(" ", "_").replace("-", "_"))
    return reasons


def cell_names(text):
    libraries = child_groups(text, 0, len(text))
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise ValueError("expected one library group")
    _kind, _name, _head, body_start, close = libraries[0]
    return [group for group in child_groups(text, body_start, close - 1) if group[0] == "cell"]


def restrict(path, flavour):
    text = open_text(path)
    cuts = []
    removed = []
    kept = []
    for _kind, name, head, inner, inner_close in cell_names(text):
        inputs, sequential = cell_facts(text, inner, inner_close)
        reasons = removal_reasons(name, flavour, inputs, sequential)
        if reasons:
            line_start = text.rfind("\n", 0, head) + 1
            line_end = inner_close
            if text.startswith("\n", line_end):
                line_end += 1
            if text[line_start:head].strip():
                raise ValueError(f"{path.name}: cell {name} does not start its own line")
            cuts.append((line_start, line_end))
            removed.append((name, inputs, reasons))
        else:
            kept.append(name)
    # whole cell groups go and every other byte stays, so the kit's views still apply
    pieces = []
    position = 0
    for cut_start, cut_end in cuts:
        pieces.append(text[position:cut_start])
        position = cut_end
    pieces.append(text[position:])
    restricted = "".join(pieces)

    # read the result back, so a cut in the wrong place stops the build
    if kept and [group[1] for group in cell_names(restricted)] != kept:
        raise ValueError(f"{path.name}: restricted copy does not hold exactly the kept cells")
    return restricted, removed, kept


def write_one(job):
    source, target, flavour = job
    text, removed, kept = restrict(source, flavour)
    # a library left without cells is not written, since some readers refuse it
    if kept:
        target.write_text(text, encoding="utf-8")
    return removed, bool(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                    "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", default="build/lib")
    parser.add_argument("--flavours", nargs="+", default=DEFAULT_FLAVOURS)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    kit = Path(arguments.kit)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("asap7sc7p5t_*.lib"):
        stale.unlink()

    jobs = []
    for corner in arguments.corners:
        for flavour in arguments.flavours:
            for family, release in FAMILIES.items():
                stem = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{release}"
                sources = [kit / f"{stem}.lib.gz", kit / f"{stem}.lib"]
                source = next((candidate for candidate in sources if candidate.exists()), None)
                if source is None:
                    sys.exit(f"restrict_liberty: {stem} is missing from {kit}")
                jobs.append((corner, flavour, family, (source, out / f"{stem}.lib", flavour)))

    with ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(write_one, [job[3] for job in jobs]))

    removed_by_cell = {}
    removed_by_corner = {corner: set() for corner in arguments.corners}
    written = 0
    for (corner, flavour, family, _job), (removed, was_written) in zip(jobs, results):
        written += was_written
        for name, inputs, reasons in removed:
            removed_by_cell[name] = (flavour, family, inputs, reasons)
            removed_by_corner[corner].add(name)

    first = removed_by_corner[arguments.corners[0]]
    for corner, names in removed_by_corner.items():
        if names != first:
            sys.exit(f"restrict_liberty: corner {corner} removes other cells than {arguments.corners[0]}")

    with open(out / "removed_cells.tsv", "w", encoding="utf-8") as handle:
        handle.write("cell\tflavour\tfamily\tinputs\tclass\n")
        for name in sorted(removed_by_cell):
            flavour, family, inputs, reasons = removed_by_cell[name]
            handle.write(f"{name}\t{flavour}\t{family}\t{inputs}\t{','.join(reasons)}\n")

    counts = {}
    for flavour, _family, _inputs, reasons in removed_by_cell.values():
        for reason in reasons:
            counts[(reason, flavour)] = counts.get((reason, flavour), 0) + 1
    print(f"restrict_liberty: {written} libraries written to {out}, "
          f"{len(removed_by_cell)} cells removed at each corner")
    for (reason, flavour), count in sorted(counts.items()):
        print(f"  {reason:<30} {flavour:<5} {count}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Prove the allocator of eco/rtl.patch equal to the one of eco/rtl_plain.patch.

eco/rtl_plain.patch writes the age guard of release 1.3 as the plan states it, and is the
form that the design reviews and the protocol model read. eco/rtl.patch writes the same
rule in a form whose choices are as deep as those of release 1.2. Both are applied to
copies of the frozen allocator, the concurrent assertions are cut off (the open synthesis
reads none), and Yosys proves the two modules equal output by output and register by
register (equiv_make, equiv_simple, equiv_induct). Exit 0 only if every point is proved.

--mutate OLD NEW changes the timed form before the proof, for the self test that the
proof rejects a wrong rule.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ASSERTIONS = "  // at most one grant per output and per input"


def patched_copy(source, patch, folder):
    os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
    shutil.copy(source, os.path.join(folder, "rtl", os.path.basename(source)))
    with open(patch) as handle:
        subprocess.run(["patch", "-p1", "--quiet", "--no-backup-if-mismatch", "-d", folder],
                       stdin=handle, check=True)
    return os.path.join(folder, "rtl", os.path.basename(source))


def without_assertions(path, output):
    text = open(path).read()
    start = text.find(ASSERTIONS)
    end = text.rfind("endmodule")
    if start < 0 or end < start:
        sys.exit(f"eco_rule_equiv: no assertion section in {path}")
    open(output, "w").write(text[:start] + text[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True, help="the frozen allocator source")
    parser.add_argument("--package", required=True)
    parser.add_argument("--plain", required=True)
    parser.add_argument("--timed", required=True)
    parser.add_argument("--parameter", default="NUM_VCS=4")
    parser.add_argument("--work", required=True)
    parser.add_argument("--mutate", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    sources = {}
    for label, patch in (("plain", arguments.plain), ("timed", arguments.timed)):
        copy = patched_copy(arguments.module, patch, os.path.join(arguments.work, label))
        sources[label] = os.path.join(arguments.work, f"{label}.sv")
        without_assertions(copy, sources[label])
    if arguments.mutate:
        text = open(sources["timed"]).read()
        if arguments.mutate[0] not in text:
            sys.exit(f"eco_rule_equiv: the mutation's text is not in the timed form")
        open(sources["timed"], "w").write(text.replace(arguments.mutate[0], arguments.mutate[1]))

    module = os.path.splitext(os.path.basename(arguments.module))[0]
    package = os.path.abspath(arguments.package)
    lines = []
    for label, design in (("plain", "gold"), ("timed", "gate")):
        lines += [f"read_slang {package} {os.path.abspath(sources[label])} --top {module} -G {arguments.parameter}",
                  "proc", "flatten", "opt_clean", f"rename {module} {design}", f"design -stash {design}"]
    lines += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate", "async2sync",
              "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple -seq 2",
              "equiv_induct -seq 2", "equiv_status"]
    script = os.path.join(arguments.work, "equiv.ys")
    open(script, "w").write("\n".join(lines) + "\n")
    log = os.path.join(arguments.work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    text = open(log).read() if os.path.exists(log) else ""
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    unmatched = re.findall(r"Warning: .*(?:no matching|unmatched|not found).*", text, re.I)
    if result.returncode != 0 or not counts:
        verdict, proven, unproven = "ERROR", 0, -1
    else:
        proven, unproven = map(int, counts[-1])
        verdict = "PASS" if unproven == 0 and proven > 0 and not unmatched else "FAIL"
    with open(arguments.report, "w") as report:
        report.write(f"result      {verdict}\nproven      {proven}\nunproven    {unproven}\n")
        report.write(f"unmatched   {len(unmatched)}\n")
        for line in unmatched[:20]:
            report.write(f"  {line}\n")
    print(f"eco_rule_equiv: {verdict}, {proven} points proved, {unproven} not")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Draw a PNG of a layout from its DEF with OpenROAD's image writer."""
import argparse
import os
import shlex
import subprocess
import sys
import tempfile

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeregfile_64x64.lef",
]

# Metal is hidden, so the cells' outlines show the placement. The image writer
# takes one display option a picture.
SCRIPT = """\
{read_lefs}
read_def {def_file}
save_image -resolution {resolution} -display_option {{Layers/* false}} {output}
"""

# With the signal routing shown, the supply mesh and its M9 pins would cover it,
# and the image writer can't hide single nets, so the picture is drawn from a
# copy of the DEF without them.
ROUTED_SCRIPT = """\
{read_lefs}
read_def {def_file}
save_image -resolution {resolution} {output}
"""


def copy_without_special_nets(source, target):
    """Copy a DEF without its special nets, and without the pins of those nets."""
    section = None
    entry = []
    for line in source:
        word = line.split(None, 1)[0] if line.strip() else ""
        if section is None and word in ("SPECIALNETS", "PINS"):
            section = word
            if word == "PINS":
                target.write(line)
            continue
        if section == "SPECIALNETS":
            if line.startswith("END SPECIALNETS"):
                section = None
            continue
        if section == "PINS":
            if line.startswith("END PINS"):
                section = None
                target.write(line)
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(entry)
                if "+ SPECIAL" not in text and "USE POWER" not in text and "USE GROUND" not in text:
                    target.write(text)
                entry = []
            continue
        target.write(line)

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--viewer", required=True, help="command line that runs a Tcl file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--resolution", type=float, default=0.12, help="microns per pixel")
    parser.add_argument("--routing", action="store_true", help="draw the signal routing, without the supply nets")
    args = parser.parse_args()

    for path in [args.def_file] + [os.path.join(PLATFORM, lef) for lef in LEFS]:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: {path} not found")
    def_file = os.path.abspath(args.def_file)
    stripped = None
    if args.routing:
        with open(args.def_file) as source, tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as target:
            copy_without_special_nets(source, target)
            stripped = def_file = target.name
    script = (ROUTED_SCRIPT if args.routing else SCRIPT).format(
        read_lefs="\n".join(f"read_lef {os.path.join(PLATFORM, lef)}" for lef in LEFS),
        def_file=def_file,
        resolution=args.resolution,
        output=os.path.abspath(args.output),
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_file = handle.name
    try:
        result = subprocess.run(shlex.split(args.viewer) + [script_file], capture_output=True, text=True)
    finally:
        os.unlink(script_file)
        if stripped:
            os.unlink(stripped)
    if result.returncode != 0 or not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"layout_picture: no picture written to {args.output}")
    print(f"layout_picture: wrote {args.output}")


if __name__ == "__main__":
    main()

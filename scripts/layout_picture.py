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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--viewer", required=True, help="command line that runs a Tcl file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--resolution", type=float, default=0.12, help="microns per pixel")
    args = parser.parse_args()

    for path in [args.def_file] + [os.path.join(PLATFORM, lef) for lef in LEFS]:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: {path} not found")
    script = SCRIPT.format(
        read_lefs="\n".join(f"read_lef {os.path.join(PLATFORM, lef)}" for lef in LEFS),
        def_file=os.path.abspath(args.def_file),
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
    if result.returncode != 0 or not os.path.isfile(args.output) or os.path.getsize(args.output) == 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"layout_picture: no picture written to {args.output}")
    print(f"layout_picture: wrote {args.output}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Layout picture of a level

import argparse
import glob
import os
import subprocess
import sys
import tempfile

RENDER = """
import pya
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = {lefs!r}
options.lefdef_config.macro_resolution_mode = 1
view = pya.LayoutView()
view.load_layout({def_path!r}, options, True)
view.max_hier()
view.zoom_fit()
view.save_image({png!r}, {width}, {height})
"""


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed database as a PNG")
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, e.g. a macro or a block abstract")
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeram*.lef")))
    lefs += [os.path.abspath(lef) for lef in args.lef]
    for lef in lefs:
        if not os.path.exists(lef):
            sys.exit(f"layout_picture: missing LEF {lef}")

    with tempfile.TemporaryDirectory() as scratch:
        # write the DEF with OpenROAD
        def_path = os.path.join(scratch, "layout.def")
        tcl = os.path.join(scratch, "def.tcl")
        with open(tcl, "w") as file:
            file.write(f"read_db {os.path.abspath(args.database)}\nwrite_def {def_path}\n")
        print(f"layout_picture: writing the DEF of {args.database}")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", tcl], check=True,
                       stdout=subprocess.DEVNULL)
        if not os.path.exists(def_path):
            sys.exit("layout_picture: OpenROAD wrote no DEF")

        # draw it with KLayout, keeping the die's aspect
        with open(def_path) as file:
            for line in file:
                if line.startswith("DIEAREA"):
                    numbers = [float(value) for value in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                    break
            else:
                sys.exit("layout_picture: the DEF has no DIEAREA")
        aspect = (numbers[3] - numbers[1]) / (numbers[2] - numbers[0])
        height = max(1, int(args.width * aspect))
        script = os.path.join(scratch, "render.py")
        with open(script, "w") as file:
            file.write(RENDER.format(lefs=lefs, def_path=def_path, png=os.path.abspath(args.png),
                                     width=args.width, height=height))
        print(f"layout_picture: drawing {args.png} at {args.width} x {height}")
        subprocess.run(["klayout", "-zz", "-r", script], check=True)
    if not os.path.exists(args.png):
        sys.exit("layout_picture: KLayout wrote no picture")


if __name__ == "__main__":
    main()

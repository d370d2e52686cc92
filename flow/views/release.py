#!/usr/bin/env python3
"""Copies a release's hand-off views under the release's own names, with headers that name it.

    release.py --views DIR --name mhd_1.7 --title "mhd release 1.7, ..." --out DIR/release

DIR holds the views as flow/views.mk writes them (mhd.gds, mhd.lef, mhd.v, mhd_<corner>.lib and
.spef, mhd_<mode>.sdc). Each is written as NAME.gds, NAME.lef, NAME.v, NAME_<corner>.lib and
.spef and NAME_<mode>.sdc. The text views get a first comment line with the title; the GDS gets
it as its library name. The macro inside stays mhd. A missing view fails.
"""
import argparse
import os
import sys

import klayout.db as kdb

COMMENT = {".lef": "# ", ".sdc": "# ", ".v": "// ", ".lib": None, ".spef": "// "}
VIEWS = ["mhd.gds", "mhd.lef", "mhd.v"] + [f"mhd_{c}.{e}" for c in ("slow", "typ", "fast") for e in ("lib", "spef")] \
    + ["mhd_func.sdc", "mhd_shift.sdc"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for view in VIEWS:
        source = os.path.join(args.views, view)
        if not os.path.isfile(source):
            sys.exit(f"release: no view {source}")
        target = os.path.join(args.out, args.name + view[len("mhd"):])
        extension = os.path.splitext(view)[1]
        if extension == ".gds":
            layout = kdb.Layout()
            layout.read(source)
            options = kdb.SaveLayoutOptions()
            options.format = "GDS2"
            options.gds2_libname = args.name
            layout.write(target, options)
        else:
            text = open(source).read()
            title = f"{args.title}; written by flow/views/release.py from {view}"
            if extension == ".lib":
                header = f"/* {title} */\n"
            elif extension == ".spef":
                # SPEF comments may not come before the header's first keyword
                first, rest = text.split("\n", 1)
                text = first + "\n// " + title + "\n" + rest
                header = ""
            else:
                header = COMMENT[extension] + title + "\n"
            open(target, "w").write(header + text)
        print(f"release: {target}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the design file of a revision from the base design file."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="base design file, designs/LEVEL.json")
    parser.add_argument("rtl", help="folder of the revision's RTL copy, in place of rtl")
    parser.add_argument("plusarg", help="plusarg added to every bench run")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)

    def moved(path):
        return arguments.rtl + path[len("rtl"):] if path.startswith("rtl/") else path

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["plusargs"] = [f"{runs} {arguments.plusarg}" for runs in bench["plusargs"]]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()

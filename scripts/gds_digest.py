#!/usr/bin/env python3
"""SHA-256 of a GDS's content, without the time stamps that each write puts in."""
import argparse
import hashlib
import os
import tempfile

import klayout.db as db


def digest(path):
    layout = db.Layout()
    layout.read(path)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "copy.gds")
        layout.write(copy, options)
        with open(copy, "rb") as file:
            return hashlib.sha256(file.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()

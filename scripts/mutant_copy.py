#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL into a folder and apply one mutant's patch to the copy.")
    parser.add_argument("patch", help="patch of the mutant, with paths from the repository's root")
    parser.add_argument("folder", help="folder that gets rtl/ with the patch applied")
    parser.add_argument("--design", default="design.json")
    arguments = parser.parse_args()

    files = json.load(open(arguments.design))["files"]
    folder = os.path.abspath(arguments.folder)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree("rtl", os.path.join(folder, "rtl"))

    # A patch that no longer applies cleanly to the RTL fails the copy, so a stale mutant is never run.
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "--fuzz=0",
                             "-d", folder, "-i", os.path.abspath(arguments.patch)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{arguments.patch} does not apply to rtl/:\n{result.stdout}{result.stderr}")

    changed = [name for name in files if open(name).read() != open(os.path.join(folder, name)).read()]
    if not changed:
        sys.exit(f"{arguments.patch} changes no file of the design")

    print(" ".join(os.path.join(folder, name) for name in files))


if __name__ == "__main__":
    main()

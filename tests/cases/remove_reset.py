#!/usr/bin/env python3
"""Copy an RTL folder with the reset of one register taken out of one file."""

import re
import shutil
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: remove_reset.py RTL_FOLDER COPY_FOLDER FILE REGISTER")
    source, copy, name, register = sys.argv[1:]
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)

    path = f"{copy}/{name}"
    with open(path) as rtl:
        lines = rtl.readlines()

    # The assignment is removed only inside the branch taken under reset, from
    # "if (..rst..) begin" to its first "end", so the normal update stays.
    reset_branch = re.compile(r"^\s*if\s*\(\s*!?\s*\w*rst\w*\s*\)\s*begin\b")
    assignment = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*[^;]+;\s*$")
    removed = []
    in_reset = False
    for number, line in enumerate(lines):
        if reset_branch.match(line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            removed.append(number)

    if len(removed) != 1:
        sys.exit(f"{path}: expected one reset assignment of {register}, found {len(removed)}")
    print(f"{path}:{removed[0] + 1}: removed '{lines[removed[0]].strip()}'")
    del lines[removed[0]]
    with open(path, "w") as rtl:
        rtl.writelines(lines)


if __name__ == "__main__":
    main()

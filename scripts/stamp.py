#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py  Content stamp of a build step's inputs
# ----------------------------------------------------------------------------
"""Write the SHA-256 of a step's inputs to a stamp file.

The stamp is rewritten only when its content changes, so make redoes a step
when an input's content changes and not when only its date does.
"""

import argparse
import hashlib
import os
import re
import sys


def file_list(path):
    """Sources named by a file list, as the synthesis script reads it."""
    folder = os.path.dirname(path)
    names = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            word = re.sub(r"(//|#).*$", "", line).strip()
            if not word:
                continue
            if word.startswith("+incdir+"):
                continue
            if not os.path.exists(word) and os.path.exists(os.path.join(folder, word)):
                word = os.path.join(folder, word)
            names.append(word)
    return names


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def verify(stamp):
    changed = []
    with open(stamp, encoding="utf-8") as handle:
        for line in handle:
            sum_text, name = line.rstrip("\n").split("  ", 1)
            if sum_text == "text":
                continue
            if not os.path.isfile(name) or digest(name) != sum_text:
                changed.append(name)
    for name in changed:
        print(f"stamp: {name} has changed since {stamp} was written", file=sys.stderr)
    if changed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--list", action="append", default=[],
                        help="a file list whose sources are inputs too")
    parser.add_argument("--text", action="append", default=[],
                        help="a setting or tool version that is an input")
    parser.add_argument("--verify", action="store_true",
                        help="write nothing, and fail if a file of the stamp has changed since")
    arguments = parser.parse_intermixed_args()

    if arguments.verify:
        verify(arguments.stamp)
        return

    names = list(arguments.files)
    for listed in arguments.list:
        names.append(listed)
        names.extend(file_list(listed))

    # Missing inputs
    missing = [name for name in names if not os.path.isfile(name)]
    if missing:
        for name in missing:
            print(f"stamp: missing input {name}", file=sys.stderr)
        sys.exit(1)

    lines = [f"text  {text}" for text in arguments.text]
    lines += [f"{digest(name)}  {name}" for name in sorted(set(names))]
    content = "\n".join(lines) + "\n"

    # Rewrite on change only
    if os.path.isfile(arguments.stamp):
        with open(arguments.stamp, encoding="utf-8") as handle:
            if handle.read() == content:
                return
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    temporary = arguments.stamp + ".tmp"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(content)
    os.replace(temporary, arguments.stamp)


if __name__ == "__main__":
    main()

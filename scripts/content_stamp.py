#!/usr/bin/env python3
"""Rewrite a stage's stamp only when the content of its inputs changed.

make compares dates, and a fresh checkout gives every file a new one. A flow
stage depends on its stamp instead of its input files, so it reruns when an
input's content changes and not when the checkout is laid anew.

An input written as FILE#NAME stands for the section of FILE that starts at
the line "# NAME" and ends at the next heading in capitals, so that a stage
of the flow follows only its own part of the settings.
"""
import hashlib
import os
import re
import sys

HEADING = re.compile(r"^# [A-Z][A-Z ]+$")


def content(argument):
    path, _, section = argument.partition("#")
    if not os.path.isfile(path):
        sys.exit(f"content_stamp: input {path} is missing")
    with open(path, "rb") as handle:
        data = handle.read()
    if not section:
        return data
    lines = data.decode().splitlines()
    try:
        start = lines.index(f"# {section}")
    except ValueError:
        sys.exit(f"content_stamp: {path} has no section {section}")
    end = start + 1
    while end < len(lines) and not HEADING.match(lines[end]):
        end += 1
    while not lines[end - 1].strip():
        end -= 1
    return "\n".join(lines[start:end]).encode()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: content_stamp.py STAMP INPUT...")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for argument in sorted(set(sys.argv[2:])):
        digest.update(argument.encode() + b"\0")
        digest.update(hashlib.sha256(content(argument)).digest())
    line = digest.hexdigest() + "\n"

    try:
        with open(stamp) as handle:
            if handle.read() == line:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)
    print(f"content_stamp: {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: each file's size and SHA-256, and the commit."""
import hashlib
import os
import subprocess
import sys


def main():
    folder = sys.argv[1]
    names = sys.argv[2:]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout
    rows = []
    for name in names:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{digest.hexdigest()}")
    with open(os.path.join(folder, "MANIFEST.tsv"), "w") as out:
        out.write(f"# commit {commit}{' with uncommitted changes' if status else ''}\n")
        out.write("file\tbytes\tsha256\n")
        out.write("\n".join(rows) + "\n")
    print(f"handoff: {len(rows)} files, commit {commit}{' (uncommitted changes)' if status else ''}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Manifest of the hand-off: checksum and size of every file, and the commit it was made from

import argparse
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Name the commit and whether the tree matched it
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = ["# Hand-off of %s" % args.design,
             "commit %s" % commit,
             "tree %s" % ("clean" if not changes else "modified (%d paths differ from the commit)" % len(changes))]
    lines += ["changed %s" % line.strip() for line in changes]

    # Hash every file
    lines.append("# sha256 bytes file")
    for path in sorted(args.files, key=os.path.basename):
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append("%s %d %s" % (digest.hexdigest(), os.path.getsize(path), os.path.basename(path)))
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("manifest: %d files, commit %s, tree %s" % (len(args.files), commit[:7], lines[2].split(" ", 1)[1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

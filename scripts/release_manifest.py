# Release manifest of the hand-off files

import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit():
    # Name the commit, and say whether tracked files differ from it
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        raise OSError(f"git gives no commit: {head.stderr.strip() or status.stderr.strip()}")
    changed = len(status.stdout.splitlines())
    return head.stdout.strip(), changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Check every file before any is hashed
    print(f"release: checking {len(args.files)} files", flush=True)
    bad = []
    for path in args.files:
        if not os.path.isfile(path):
            bad.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            bad.append(f"{path} is empty")
    try:
        head, changed = commit()
    except OSError as error:
        bad.append(str(error))
    if bad:
        for problem in bad:
            print(f"release: FAIL {problem}")
        print(f"release: {len(bad)} problems, no manifest written")
        return 1

    # Hash the files and write the manifest
    rows = []
    for path in args.files:
        print(f"release: hashing {path}", flush=True)
        rows.append((os.path.getsize(path), digest(path), path))
    state = "the working tree equal to it" if not changed else f"{changed} tracked files changed in the working tree"
    lines = ["# Wadena-BPU release manifest, written by scripts/release_manifest.py",
             f"commit {head}, {state}",
             f"files {len(rows)}",
             f"{'bytes':>12}  {'sha256':<64}  path"]
    lines += [f"{size:>12}  {sha}  {path}" for size, sha, path in rows]
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as manifest:
        manifest.write("\n".join(lines) + "\n")
    print(f"release: wrote {args.output}, {len(rows)} files, {sum(row[0] for row in rows)} bytes, commit {head[:12]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp_sync.py  source dates follow content, not checkout
# ----------------------------------------------------------------------------
import hashlib
import os
import subprocess
import sys

STAMPS = "build/source_stamps.tsv"


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError):
        # Outside a git checkout the dates stay as they are, which at worst
        # reruns stages.
        print("stamp_sync: no git listing, source dates left as they are", file=sys.stderr)
        return

    known = {}
    if os.path.isfile(STAMPS):
        with open(STAMPS) as handle:
            for line in handle:
                path, digest, mtime = line.rstrip("\n").split("\t")
                known[path] = (digest, int(mtime))

    # A file whose content equals its last recorded content gets that
    # record's date back, so that a fresh checkout of unchanged sources
    # reruns no stage. Any other file is recorded with its own date.
    restored = 0
    for name in listing.decode().split("\0"):
        if not name or not os.path.isfile(name):
            continue
        with open(name, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        mtime = os.stat(name).st_mtime_ns
        if name in known and known[name][0] == digest:
            if known[name][1] != mtime:
                os.utime(name, ns=(mtime, known[name][1]))
                restored += 1
            continue
        known[name] = (digest, mtime)

    os.makedirs(os.path.dirname(STAMPS), exist_ok=True)
    # A file of its own for each process, since make runs side by side
    # during make signoff
    scratch = f"{STAMPS}.{os.getpid()}.new"
    with open(scratch, "w") as handle:
        for path in sorted(known):
            handle.write(f"{path}\t{known[path][0]}\t{known[path][1]}\n")
    os.replace(scratch, STAMPS)
    if restored:
        print(f"stamp_sync: {restored} unchanged sources keep their recorded dates", file=sys.stderr)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ===========================================================================
# restamp.py  Give unmodified files their last commit's time
# ===========================================================================
# A new checkout gives every file the checkout's time, so make and the flow
# would redo every stage of a build folder that survived. Each tracked file
# that matches HEAD gets the time of the last commit that changed it, so a
# stage is redone only when the content of one of its inputs changed.
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def main():
    try:
        root = git("rev-parse", "--show-toplevel").strip()
    except (OSError, subprocess.CalledProcessError):
        print("restamp: not a git checkout, times left as they are")
        return 0
    os.chdir(root)

    changed = set(git("diff", "--name-only", "HEAD").split("\n"))
    changed |= set(git("ls-files", "--others", "--exclude-standard").split("\n"))
    tracked = set(git("ls-files").split("\n")) - changed - {""}

    stamped = 0
    commit_time = None
    for line in git("log", "--format=%ct", "--name-only", "HEAD").split("\n"):
        if line.isdigit():
            commit_time = int(line)
        elif line in tracked:
            tracked.discard(line)
            if os.path.isfile(line):
                os.utime(line, (commit_time, commit_time), follow_symlinks=False)
                stamped += 1
    print(f"restamp: {stamped} files set to their last commit's time, {len(changed) - 1} left as changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

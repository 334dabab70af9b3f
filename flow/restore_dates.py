"""Set each tracked file's modification time to the time of the last commit
that changed it, so that make judges a build folder kept from an earlier
checkout of the same commits by content history rather than by the time of
the checkout. A stage that was made after the last commit of each of its
inputs stays; one whose input changed in a later commit is made again.
Files with uncommitted changes keep their own time. Run from the checkout's
top folder (make signoff does so first)."""
import os
import subprocess
import sys


def main():
    tracked = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    files = set(name for name in tracked.decode().split("\0") if name)
    changed = subprocess.run(["git", "status", "--porcelain", "-z", "--untracked-files=no"],
                             check=True, capture_output=True).stdout.decode().split("\0")
    dirty = set(entry[3:] for entry in changed if len(entry) > 3)
    # One pass over the history, newest first: the first time a file appears
    # is its last change
    log = subprocess.run(["git", "log", "--format=@%ct", "--name-only", "--no-renames", "-z"],
                         check=True, capture_output=True).stdout.decode()
    when = {}
    stamp = None
    for field in log.replace("\n", "\0").split("\0"):
        if field.startswith("@") and field[1:].isdigit():
            stamp = int(field[1:])
        elif field and stamp is not None and field in files and field not in when:
            when[field] = stamp
    missing = sorted(files - set(when) - dirty)
    if missing:
        # A shallow clone's oldest commit lists only what it changed: the
        # rest take that commit's time
        for name in missing:
            when[name] = stamp
    count = 0
    for name, stamp in when.items():
        if name in dirty or not os.path.lexists(name) or os.path.islink(name):
            continue
        os.utime(name, (stamp, stamp))
        count += 1
    print(f"restore_dates: {count} tracked files dated by their last commit, {len(dirty)} with local changes left as they are")
    return 0


if __name__ == "__main__":
    sys.exit(main())

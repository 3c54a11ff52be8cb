#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py : content stamp of one flow stage's inputs
# ----------------------------------------------------------------------------

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_stamp(path):
    entries = {}
    if not os.path.isfile(path):
        return entries
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2:
                entries[fields[1].rstrip("\n")] = fields[0]
    return entries


def main(argv):
    if len(argv) < 3:
        print("usage: stamp.py STAMP INPUT...", file=sys.stderr)
        return 2
    stamp, inputs = argv[1], argv[2:]
    stage = os.path.basename(stamp)

    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        print(f"stamp {stage}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    # The file is rewritten only when a digest differs, so that its date
    # moves with the content of the inputs and never with theirs
    entries = {path: digest(path) for path in inputs}
    text = "".join(f"{entries[path]}  {path}\n" for path in sorted(entries))
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == text:
                return 0

    old = read_stamp(stamp)
    changed = [path for path in sorted(entries) if old.get(path) != entries[path]]
    changed += [f"{path} (dropped)" for path in sorted(old) if path not in entries]
    print(f"stamp {stage}: {', '.join(changed)}", file=sys.stderr)

    os.makedirs(os.path.dirname(os.path.abspath(stamp)), exist_ok=True)
    temporary = f"{stamp}.tmp"
    with open(temporary, "w") as handle:
        handle.write(text)

    # Inputs that return to what the stage was last built from take back that
    # build's date, so that an edit undone costs no rebuild
    built = f"{stamp}.built"
    if os.path.isfile(built):
        with open(built) as handle:
            if handle.read() == text:
                status = os.stat(built)
                os.utime(temporary, ns=(status.st_atime_ns, status.st_mtime_ns))
                print(f"stamp {stage}: back to the inputs of the last build", file=sys.stderr)
    os.replace(temporary, stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

# ---------------------------------------------------------------------------
# handoff_manifest.py  checks and lists the hand-off views
# ---------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import re
import sys

MANIFEST = "MANIFEST.txt"

# A hand-off SDC must read without the sign-off helper.
HELPER = [
    (re.compile(r"(^|[;\[{]\s*)source\s"), "sources a file"),
    (re.compile(r"/opt/signoff"), "names /opt/signoff"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the clock-arrival helper"),
]


def sdc_faults(path):
    faults = []
    clocks = 0
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            for pattern, what in HELPER:
                if pattern.search(line):
                    faults.append(f"{path.name}:{number}: {what}")
            if line.startswith("create_clock "):
                clocks += 1
    if not clocks:
        faults.append(f"{path.name}: defines no clock")
    return faults


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and write their manifest.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("views", nargs="+", help="file names that the folder must hold")
    arguments = parser.parse_args()

    folder = arguments.folder
    manifest = folder / MANIFEST
    manifest.unlink(missing_ok=True)
    if not folder.is_dir():
        print(f"handoff: no folder {folder}")
        return 1

    # every expected view present and not empty
    faults = []
    for name in arguments.views:
        path = folder / name
        if not path.is_file():
            faults.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name}: empty")

    # anything else in the folder
    files = sorted(path for path in folder.iterdir() if path.name != MANIFEST)
    for path in files:
        if not path.is_file():
            faults.append(f"{path.name}: not a plain file")
        elif path.name not in arguments.views and path.stat().st_size == 0:
            faults.append(f"{path.name}: empty")

    for path in files:
        if path.suffix == ".sdc" and path.is_file() and path.stat().st_size:
            faults.extend(sdc_faults(path))

    if faults:
        for fault in faults:
            print(f"handoff: {fault}")
        print(f"handoff: FAIL, {len(faults)} faults, no manifest written")
        return 1

    # manifest
    rows = [(path.name, path.stat().st_size, digest(path)) for path in files]
    width = max(len(name) for name, _, _ in rows)
    with open(manifest, "w") as stream:
        stream.write(f"{'file':<{width}}  {'bytes':>12}  sha256\n")
        for name, size, sha in rows:
            stream.write(f"{name:<{width}}  {size:>12}  {sha}\n")
    total = sum(size for _, size, _ in rows)
    print(f"handoff: {len(rows)} files, {total} bytes, listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

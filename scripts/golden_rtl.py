#!/usr/bin/env python3
# Release 2.1 RTL for the gating proof

import argparse
import hashlib
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser(description="Assemble the release 2.1 RTL from its kept files and the unchanged files of rtl/")
parser.add_argument("kept", help="folder with files.sha256 and the kept copies of the files that changed since 2.1")
parser.add_argument("--out", required=True, help="folder to write rtl/ and files.txt into")
arguments = parser.parse_args()

kept = pathlib.Path(arguments.kept)
out = pathlib.Path(arguments.out)
manifest = kept / "files.sha256"
if not manifest.exists():
    sys.exit(f"golden rtl: no {manifest}")

# Check each file against its 2.1 digest
rows = [line.split() for line in manifest.read_text().splitlines() if line.strip()]
(out / "rtl").mkdir(parents=True, exist_ok=True)
written = []
failed = 0
taken = {"kept": 0, "rtl": 0}
for digest, name in rows:
    source = kept / name
    origin = "kept"
    if not source.exists():
        source = pathlib.Path(name)
        origin = "rtl"
    if not source.exists():
        print(f"golden rtl: {name} is neither kept nor in the checkout")
        failed += 1
        continue
    actual = hashlib.sha256(source.read_bytes()).hexdigest()
    if actual != digest:
        print(f"golden rtl: {source} differs from the 2.1 digest of {name}; keep the 2.1 copy in {kept}")
        failed += 1
        continue
    target = out / "rtl" / pathlib.Path(name).name
    if not target.exists() or target.read_bytes() != source.read_bytes():
        shutil.copyfile(source, target)
    written.append(str(target))
    taken[origin] += 1

if failed:
    sys.exit(f"golden rtl: {failed} of {len(rows)} files failed")
(out / "files.txt").write_text(" ".join(written) + "\n")
print(f"golden rtl: {len(rows)} files of release 2.1 in {out}/rtl, {taken['kept']} kept copies and {taken['rtl']} unchanged in rtl/")

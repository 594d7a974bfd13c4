#!/usr/bin/env python3
# Earlier release's RTL for the equivalence proofs

import argparse
import hashlib
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser(description="Assemble an earlier release's RTL from its kept files and the unchanged files of rtl/")
parser.add_argument("kept", help="folder with files.sha256 and the kept copies of the files that changed since that release")
parser.add_argument("--release", default="2.1", help="release name for the messages")
parser.add_argument("--out", required=True, help="folder to write rtl/ and files.txt into")
arguments = parser.parse_args()

kept = pathlib.Path(arguments.kept)
out = pathlib.Path(arguments.out)
manifest = kept / "files.sha256"
if not manifest.exists():
    sys.exit(f"golden rtl: no {manifest}")

# Check each file against its release digest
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
        print(f"golden rtl: {source} differs from the {arguments.release} digest of {name}; keep the {arguments.release} copy in {kept}")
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
print(f"golden rtl: {len(rows)} files of release {arguments.release} in {out}/rtl, {taken['kept']} kept copies and {taken['rtl']} unchanged in rtl/")

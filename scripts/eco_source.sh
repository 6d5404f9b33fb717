#!/bin/sh
# Sources of the second stepping in build/eco/source, run from the repository root
set -eu

source=build/eco/source
work=$source.new

# A failed build leaves no copy behind, so that nothing reads stale sources.
trap 'status=$?; [ "$status" -eq 0 ] || rm -rf "$source" "$work"' EXIT

# fresh copy of the base revision
rm -rf "$work"
mkdir -p "$work"
cp -r rtl model tb tests doc design.json "$work"/

# eco patches in name order
# Fuzz is off, so a hunk whose context does not match the base revision exactly is rejected
# rather than applied somewhere near.
for patch in eco/*.patch; do
  [ -e "$patch" ] || continue
  patch -d "$work" -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i "$PWD/$patch" || {
    echo "eco-source: $patch does not apply to the base revision" >&2
    exit 1
  }
done

# expected records from the second stepping's model
python3 -B "$work/model/make_cases.py"

# design.json of the copy
# Paths stay relative to the repository root, where sign-off runs. The bench reads its cases
# from tests/cases unless +cases names another folder, so every run gets the copy's folder.
python3 - "$work/design.json" "$source" <<'EOF'
import json
import sys

path, source = sys.argv[1:]
with open(path) as stream:
    design = json.load(stream)


def moved(names):
    return [f"{source}/{name}" for name in names]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["spec"] = f"{source}/{design['spec']}"
design["model"] = f"{source}/{design['model']}"
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
bench["plusargs"] = [f"{arguments} +cases={source}/tests/cases" for arguments in bench["plusargs"]]

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
EOF

# Files whose content did not change keep their dates, so that nothing built from them reruns.
mkdir -p "$source"
rsync -rl --checksum --delete "$work"/ "$source"/
rm -rf "$work"

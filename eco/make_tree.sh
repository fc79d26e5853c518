#!/usr/bin/env bash
# Copy of the tree with the release 1.4 patches applied, in $1 (usage in doc/eco.rst)
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: eco/make_tree.sh FOLDER}
patches=(eco/model.patch eco/bench.patch eco/rtl.patch)

# the frozen sources
rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb tests design.json "$out"/

# the patches, in order; a patch that does not apply stops the build
for patch in "${patches[@]}"; do
  if [ -s "$patch" ]; then
    patch -d "$out" -p1 --forward --no-backup-if-mismatch --quiet < "$patch"
  fi
done

# cases from the patched model
python3 "$out/model/gen_cases.py" --out "$out/tests/cases" > "$out/gen_cases.log"

# design description with the copy's paths
python3 - "$out" <<'PY'
import json, os, sys
out = sys.argv[1]
path = os.path.join(out, "design.json")
design = json.load(open(path))
design["files"] = [os.path.join(out, f) for f in design["files"]]
bench = design["bench"]
bench["files"] = [os.path.join(out, f) for f in bench["files"]]
bench["data"] = [os.path.join(out, f) for f in bench["data"]]
bench["plusargs"] = ["%s +cases=%s" % (p, os.path.join(out, "tests", "cases")) for p in bench["plusargs"]]
design["model"] = os.path.join(out, design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
with open(os.path.join(out, "rtl", "files.f"), "w") as listing:
    listing.write("".join(f + "\n" for f in design["files"]))
PY

# bench script of the copy
# The copy's design.json gives paths from the project root, so its run.sh must run from there.
# Log names leave out +cases, whose slashes would make them paths.
python3 - "$out" <<'PY'
import os, sys
out = sys.argv[1]
path = os.path.join(out, "tb", "run.sh")
script = open(path).read()
root = os.path.relpath(".", os.path.join(out, "tb"))
edits = [
    ('cd "$(dirname "$0")/.."', 'cd "$(dirname "$0")/%s"' % root),
    ("sed 's/^+//; s/ +/,/g'", "sed 's/ *+cases=[^ ]*//; s/^+//; s/ +/,/g; s:/:_:g'"),
]
for old, new in edits:
    if script.count(old) != 1:
        sys.exit("%s: expected one line with %s" % (path, old))
    script = script.replace(old, new)
open(path, "w").write(script)
PY
echo "eco tree: $out"

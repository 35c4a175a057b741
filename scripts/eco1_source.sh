#!/usr/bin/env bash
# Outside the build: it runs at commit d3a62ce, where the tree holds release 1.0's sources that eco/*.patch apply
# to; this tree holds them applied.
# Release 1.1 sources: copies the project's sources into build/eco1/src and applies the patches of eco/ (eco/*.patch,
# in name order, patch -p1), so that the RTL, bench and flow files of release 1.0 stay as committed. Also writes
# build/eco1/design.json, the patched design description with its source paths counted from the project's root, for
# the sign-off configuration of the ECO (signoff/memc_eco1.toml). Fails if a patch does not apply cleanly.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/eco1
src=$out/src
mkdir -p "$out"
# the project's own files, as committed or edited; build outputs and run records stay out. The copy is made again
# only when the content of these files or of the patches changed (not their dates), so that what was built in it
# stands.
archive=$out/sources.tar
tar -cf "$archive" --sort=name --mtime=@0 --owner=0 --group=0 --numeric-owner \
  --exclude=./build --exclude=./.git --exclude=./runs --exclude=./.ci .
stamp=$(sha256sum "$archive" | cut -d' ' -f1)
if [ -f "$out/sources.sha256" ] && [ "$(cat "$out/sources.sha256")" = "$stamp" ] && [ -f "$out/design.json" ]; then
  echo "eco1_source: $src is up to date"
  rm -f "$archive"
  exit 0
fi
rm -f "$out/sources.sha256"
rm -rf "$src"
mkdir -p "$src"
tar -xf "$archive" -C "$src"
rm -f "$archive"
for p in eco/*.patch; do
  echo "eco1_source: applying $p"
  patch -p1 --no-backup-if-mismatch --forward --batch -d "$src" < "$p"
done
if find "$src" -name '*.rej' -o -name '*.orig' | grep -q .; then
  echo "eco1_source: a patch left rejects" >&2
  exit 1
fi
# Every file of the copy dated as the archive dates them, patched files too, so that a flow that reads the copy
# (release 1.2's) is made again when the content changes and not when the copy is only made again
find "$src" -type f -exec touch -h -d @0 {} +
mkdir -p "$src/build"
python3 - "$src" "$out/design.json" <<'PY'
import json
import sys

src, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{src}/design.json"))
design["files"] = [f"{src}/{f}" for f in design["files"]]
design["inc"] = [f"{src}/{f}" for f in design["inc"]]
design["bench"]["files"] = [f"{src}/{f}" for f in design["bench"]["files"]]
design["bench"]["inc"] = [f"{src}/{f}" for f in design["bench"]["inc"]]
design["flow"]["config"] = f"{src}/{design['flow']['config']}"
design["flow"]["sdc"] = [f"{src}/{f}" for f in design["flow"]["sdc"]]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
echo "$stamp" > "$out/sources.sha256"
echo "eco1_source: $src and $out/design.json written"

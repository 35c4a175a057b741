#!/usr/bin/env bash
# Writes the mutated copy of a proof's sources, from the original files and a recorded patch.
#   tests/formal/make_gate.sh OUTDIR PATCH FILE...
# Each FILE (a path from the repository root: RTL, or a proof's scope wrapper) is copied to OUTDIR under the same
# path, PATCH (a unified diff against those paths) is applied with patch -p1, and every module that the copied
# files declare is renamed NAME__gate in all of them, so that the original and the mutated copy can be read into
# one design. Cell models are not copied, so both copies share them. Prints the copied paths, one a line.
# Fails if PATCH does not apply exactly or changes nothing. PATCH - copies and renames without a change, for a
# proof part whose renamed copy is unchanged.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

if [ $# -lt 3 ]; then
  echo "usage: $0 OUTDIR PATCH FILE..." >&2
  exit 2
fi
out=$1
patch_file=$2
shift 2

rm -rf "$out"
mkdir -p "$out"
for file in "$@"; do
  mkdir -p "$out/$(dirname "$file")"
  cp "$root/$file" "$out/$file"
done

# The patch must apply exactly, with no offset or fuzz, and must change the text
if [ "$patch_file" = "-" ]; then
  : > "$out/patch.log"
elif ! patch -p1 -d "$out" --no-backup-if-mismatch -F 0 < "$patch_file" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log" >&2
  echo "make_gate: $patch_file does not apply" >&2
  exit 1
fi
if [ "$patch_file" != "-" ] && grep -q -i "offset\|fuzz" "$out/patch.log"; then
  cat "$out/patch.log" >&2
  echo "make_gate: $patch_file applies only with an offset" >&2
  exit 1
fi
changed=0
for file in "$@"; do
  if ! cmp -s "$root/$file" "$out/$file"; then
    changed=1
  fi
done
if [ "$patch_file" != "-" ] && [ "$changed" -ne 1 ]; then
  echo "make_gate: $patch_file changes none of the files" >&2
  exit 1
fi

# Rename the declared modules everywhere in the copies
mapfile -t modules < <(cat "${@/#/$out/}" | sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' | sort -u)
if [ ${#modules[@]} -eq 0 ]; then
  echo "make_gate: no module declared in $*" >&2
  exit 1
fi
expr=""
for module in "${modules[@]}"; do
  expr+="s/\\b${module}\\b/${module}__gate/g;"
done
for file in "$@"; do
  sed -i -e "$expr" "$out/$file"
  echo "$out/$file"
done

#!/bin/bash
# Release 1.3's sources in build/base, from the head's and the reverse patch
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BASE_SOURCE FAIL: $1" >&2
  exit 1
}

patch_file=eco/eco2/release-1.3.patch
digests=eco/eco2/release-1.3.sha256
base=build/base
sources=(rtl tb model tests/cases doc/interface.rst design.json)
for file in "$patch_file" "$digests"; do
  [ -f "$file" ] || fail "no $file"
done
for tool in patch sha256sum python3; do
  command -v "$tool" > /dev/null || fail "$tool not on PATH"
done

mkdir -p build
work=$PWD/$(mktemp -d build/base.new.XXXXXX)
trap 'rm -rf "$work"' EXIT
stage=$work/tree

# head's files
for source in "${sources[@]}"; do
  mkdir -p "$stage/$(dirname "$source")"
  cp -R "$source" "$stage/$source"
done
find "$stage" -depth \( -name __pycache__ -o -name '*.pyc' \) -exec rm -rf {} +

# back to release 1.3
patch -p1 -s -f -F0 --no-backup-if-mismatch -r - -d "$stage" -i "$PWD/$patch_file" > "$work/patch.log" 2>&1 \
  || { sed 's/^/- /' "$work/patch.log" >&2; fail "$patch_file does not apply to the head's files"; }

# every file against its digest, and no other file
grep -v '^#' "$digests" | sort -k2 > "$work/digests"
cut -c67- "$work/digests" > "$work/expected"
(cd "$stage" && find . -type f | sed 's|^\./||' | sort) > "$work/found"
missing=$(comm -23 "$work/expected" "$work/found")
extra=$(comm -13 "$work/expected" "$work/found")
mismatch=$(cd "$stage" && { sha256sum -c --quiet "$work/digests" 2>/dev/null || true; } | sed -n 's/: FAILED.*$//p')
for path in $missing; do echo "- missing $path" >&2; done
for path in $extra; do echo "- not in release 1.3: $path" >&2; done
for path in $mismatch; do echo "- digest differs: $path" >&2; done
[ -s "$work/expected" ] || fail "no digests in $digests"
[ -z "$missing$extra$mismatch" ] || fail "the patched copy is not release 1.3 ($patch_file, $digests)"

# design.json with its paths in build/base
python3 - "$stage" "$base" << 'EOF'
import json, os, sys

stage, base = sys.argv[1:]
path = os.path.join(stage, "design.json")
design = json.load(open(path))

def moved(name):
    return f"{base}/{name}" if os.path.exists(os.path.join(stage, name)) else name

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(name) for name in bench[key]]
# The bench reads tests/cases from the project's root unless +cases names a folder.
bench["plusargs"] = [f"{args} +cases={base}/tests/cases" for args in bench["plusargs"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
with open(path, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
EOF

# into build/base, a file only when its content changes
(cd "$stage" && find . -type f | sed 's|^\./||' | sort) > "$work/list"
mkdir -p "$base"
changed=0
while read -r path; do
  if ! cmp -s "$stage/$path" "$base/$path"; then
    mkdir -p "$(dirname "$base/$path")"
    mv "$stage/$path" "$base/$path"
    changed=$((changed + 1))
  fi
done < "$work/list"
while read -r path; do
  rm "$base/$path"
  changed=$((changed + 1))
done < <(cd "$base" && find . -type f | sed 's|^\./||' | sort | comm -13 "$work/list" -)
find "$base" -mindepth 1 -type d -empty -delete
[ $changed -eq 0 ] || echo "base_source: $changed files of $base replaced or removed" >&2

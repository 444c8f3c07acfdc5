#!/usr/bin/env bash
# Copy of an RTL folder at another revision
# Usage: revision_copy.sh SOURCE_ROOT OUT REVISION
set -euo pipefail

source_root=$1
out=$2
revision=$3
top=rtl/tsf_slice.sv
line="^\( *localparam logic \[3:0\] REVISION = 4'h\)[0-9A-Fa-f];"

[[ $revision =~ ^[0-9A-Fa-f]$ ]] || { echo "revision copy: FAIL revision '$revision' is not one hex digit"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
cp -r "$source_root/rtl" "$out/"
cp "$source_root/design.json" "$out/"

# Set the revision, and require that exactly this one line changed
count=$(grep -c "$line" "$out/$top" || true)
[ "$count" = 1 ] || { echo "revision copy: FAIL $count REVISION lines in $top"; exit 1; }
sed -i "s/$line/\1$revision;/" "$out/$top"
changes=$(diff "$source_root/$top" "$out/$top" | grep '^[<>]' || true)
changed=$(printf '%s' "$changes" | grep -c '^[<>]' || true)
diff -r -q -x tsf_slice.sv "$source_root/rtl" "$out/rtl"
if [ "$changed" = 0 ]; then
  echo "revision copy: $top of $source_root is already at revision $revision"
elif [ "$changed" = 2 ] && grep -q "^> .*REVISION = 4'h$revision;" <<< "$changes"; then
  echo "revision copy: $top moved to revision $revision, one line changed:"
  echo "$changes"
else
  echo "revision copy: FAIL the revision change touched $changed lines of $top"
  exit 1
fi

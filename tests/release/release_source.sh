#!/usr/bin/env bash
# Sources of a release from git
# Usage: release_source.sh COMMIT PATCH OUT
set -euo pipefail

commit=$1
patch_file=$2
out=$3

# Take the RTL, model, bench, design description and patch of the commit
rm -rf "$out"
mkdir -p "$out"
git rev-parse --verify --quiet "$commit^{commit}" > /dev/null || {
  echo "release source: FAIL no commit $commit in $(pwd)"; exit 1; }
git archive "$commit" rtl model tb design.json "$patch_file" | tar -x -C "$out" || {
  echo "release source: FAIL git archive of $commit"; exit 1; }

# Apply the patch of that commit, which must fit without offset or fuzz
if ! (cd "$out" && patch -p1 --dry-run -F0 --no-backup-if-mismatch < "$patch_file") > "$out.patch.log" 2>&1 ||
   grep -E -i 'offset|fuzz|fail|reject|malformed|hunk' "$out.patch.log"; then
  cat "$out.patch.log"
  echo "release source: FAIL $patch_file of $commit does not apply exactly"
  exit 1
fi
(cd "$out" && patch -p1 -F0 --no-backup-if-mismatch < "$patch_file") | tee -a "$out.patch.log"
echo "release source: $commit with $patch_file in $out"

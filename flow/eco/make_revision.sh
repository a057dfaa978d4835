#!/usr/bin/env bash
# Base files of a metal revision

set -euo pipefail
cd "$(dirname "$0")/../.."
release=${1:?name the commit of the base release, such as 084fe05}
folder=${2:?name the revision folder, such as flow/eco/revision_1}
check=${3:-}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write the change to the release's RTL and the checksums of its files
echo "make_revision: RTL of $release against this checkout's rtl/"
git diff --no-color "$release" -- rtl/ > "$work/rtl.patch"
for name in $(git ls-tree --name-only "$release" rtl/); do
  echo "$(git show "$release:$name" | sha256sum | cut -d' ' -f1)  $name"
done > "$work/base_rtl.sha256"
echo "make_revision: $(grep -c '^diff ' "$work/rtl.patch") files changed, $(wc -l < "$work/base_rtl.sha256") files in the release"

# Compare with the committed files, or replace them
if [ "$check" = --check ]; then
  failed=0
  for name in rtl.patch base_rtl.sha256; do
    if cmp -s "$work/$name" "$folder/$name"; then
      echo "make_revision: PASS $folder/$name"
    else
      echo "make_revision: FAIL $folder/$name differs from the one made from $release"
      failed=1
    fi
  done
  exit $failed
fi
cp "$work/rtl.patch" "$work/base_rtl.sha256" "$folder/"
echo "make_revision: wrote $folder/rtl.patch and $folder/base_rtl.sha256"

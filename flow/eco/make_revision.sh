#!/usr/bin/env bash
# RTL patch of a metal revision
#
#   flow/eco/make_revision.sh FOLDER --metal N [--check]
#   flow/eco/make_revision.sh FOLDER --from COMMIT [--check]
#
# The frozen base's RTL is this checkout's rtl/, which stays as it is. The
# script writes FOLDER/rtl.patch, the change from that RTL to the revision's,
# which make applies to a copy of rtl/, and FOLDER/base_rtl.sha256, the
# checksums of the RTL that the patch was made for. The revision's RTL is
# either this checkout's with the metal revision in rtl/sre_pkg.sv set to N
# (--metal N), or the rtl/ of a commit that holds the changed RTL
# (--from COMMIT, which needs the repository's history). --check compares
# the files made with the committed ones instead of replacing them.

set -euo pipefail
cd "$(dirname "$0")/../.."
folder=${1:?name the revision folder, such as flow/eco/trial_metal_1}
mode=${2:?say --metal N or --from COMMIT}
value=${3:?say --metal N or --from COMMIT}
check=${4:-}
case $check in
  ""|--check) ;;
  *) echo "make_revision: FAIL unknown option $check"; exit 2 ;;
esac
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/a" "$work/b"
cp -r rtl "$work/a/rtl"

# The revision's RTL
case $mode in
  --metal)
    if ! [[ $value =~ ^[0-9]+$ ]] || [ "$value" -gt 15 ]; then
      echo "make_revision: FAIL the metal revision is 0 to 15, not $value"
      exit 2
    fi
    cp -r rtl "$work/b/rtl"
    pattern='^\(  localparam logic \[3:0\] METAL_REVISION = \)4'"'"'d\([0-9]*\);$'
    lines=$(grep -c "$pattern" "$work/b/rtl/sre_pkg.sv" || true)
    if [ "$lines" -ne 1 ]; then
      echo "make_revision: FAIL rtl/sre_pkg.sv has $lines lines that set METAL_REVISION, not 1"
      exit 1
    fi
    sed -i "s/$pattern/\\14'd$value;/" "$work/b/rtl/sre_pkg.sv"
    echo "make_revision: METAL_REVISION $(sed -n "s/$pattern/4'd\2/p" rtl/sre_pkg.sv) -> 4'd$value in rtl/sre_pkg.sv"
    ;;
  --from)
    git archive "$value" rtl | tar -x -C "$work/b"
    echo "make_revision: RTL of $value against this checkout's rtl/"
    ;;
  *)
    echo "make_revision: FAIL say --metal N or --from COMMIT, not $mode"
    exit 2
    ;;
esac

# Write the change file by file, with fixed labels and no dates, so that the
# patch is the same on every run
: > "$work/rtl.patch"
for name in $( (ls "$work/a/rtl"; ls "$work/b/rtl") | sort -u); do
  old=$work/a/rtl/$name
  new=$work/b/rtl/$name
  [ -e "$old" ] || old=/dev/null
  [ -e "$new" ] || new=/dev/null
  status=0
  diff -u --label "a/rtl/$name" --label "b/rtl/$name" "$old" "$new" >> "$work/rtl.patch" || status=$?
  if [ $status -gt 1 ]; then
    echo "make_revision: FAIL diff of rtl/$name"
    exit 1
  fi
done
if [ ! -s "$work/rtl.patch" ]; then
  echo "make_revision: FAIL the revision's RTL equals this checkout's"
  exit 1
fi
(cd "$work/a" && sha256sum rtl/*) > "$work/base_rtl.sha256"
echo "make_revision: $(grep -c '^+++ ' "$work/rtl.patch") files changed, $(wc -l < "$work/base_rtl.sha256") files in the base"

# Compare with the committed files, or replace them
if [ "$check" = --check ]; then
  failed=0
  for name in rtl.patch base_rtl.sha256; do
    if cmp -s "$work/$name" "$folder/$name"; then
      echo "make_revision: PASS $folder/$name"
    else
      echo "make_revision: FAIL $folder/$name differs from the one made now"
      failed=1
    fi
  done
  exit $failed
fi
mkdir -p "$folder"
cp "$work/rtl.patch" "$work/base_rtl.sha256" "$folder/"
echo "make_revision: wrote $folder/rtl.patch and $folder/base_rtl.sha256"

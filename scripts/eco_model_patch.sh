#!/usr/bin/env bash
# Writes eco/ECO/model.patch again on the committed tree: the ECO's copy (make eco-src, which applies the patches as
# they stand) has its cases written by its own model, and every tracked file outside rtl/ that the copy changes, adds
# or removes goes into the new patch, with no offset and no fuzz. Run from the project's root after a change to the
# model, the bench, the cases or the interface document; make eco-cases-check ECO=ECO then checks the result.
set -euo pipefail

eco=${1:?usage: scripts/eco_model_patch.sh ECO}
copy=build/eco/$eco/src
make --no-print-directory eco-src ECO="$eco"
(cd "$copy" && python3 model/gen_cases.py > /dev/null)

out=$(mktemp)
trap 'rm -f "$out"' EXIT
# Files of the copy, tracked or new, outside rtl/ and the copy's own design.json, against the tracked tree.
mapfile -t files < <( { git ls-files; (cd "$copy" && find . -type f -printf '%P\n'); } | grep -v -e '^rtl/' \
  -e '^design.json$' -e '__pycache__' | LC_ALL=C sort -u)
for f in "${files[@]}"; do
  a=$f; b=$copy/$f
  [ -e "$a" ] || a=/dev/null
  [ -e "$b" ] || b=/dev/null
  la=a/$f; lb=b/$f
  [ "$a" = /dev/null ] && la=/dev/null
  [ "$b" = /dev/null ] && lb=/dev/null
  if ! cmp -s "$a" "$b"; then
    diff -u --label "$la" --label "$lb" "$a" "$b" >> "$out" || test $? -eq 1
  fi
done
test -s "$out" || { echo "eco_model_patch: the copy of $eco changes nothing outside rtl/" >&2; exit 1; }
cp "$out" "eco/$eco/model.patch"
echo "eco/$eco/model.patch: $(grep -c '^+++ ' "eco/$eco/model.patch") files"

#!/bin/bash
# Usage: stamp.sh STAMP "SECTION ..." FILE ...
# Rewrites STAMP only when the digest of the config.mk sections and the files
# changes, so that make redoes a stage on a change of content, never of date.
set -euo pipefail
stamp=$1
sections=$2
shift 2
config=$(dirname "$0")/config.mk

{
  for section in $sections; do
    awk -v want="$section" '
      /^# [A-Z][A-Z ]*$/ { name = substr($0, 3); gsub(/ /, "_", name); on = (name == want) }
      on' "$config"
  done
  for file in "$@"; do
    echo "== $file"
    cat "$file"
  done
} | sha256sum | cut -d' ' -f1 > "$stamp.new"

if [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi

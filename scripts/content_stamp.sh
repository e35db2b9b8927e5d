#!/bin/sh
# Content stamp of a stage's inputs
# Usage: content_stamp.sh STAMP WORD...
# Each word that names a file adds its SHA-256, any other word adds itself. The stamp is rewritten only when that
# list changes, so make redoes a stage for new content and never for a new date alone.

set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next="$stamp.next"
: > "$next"
for word in "$@"; do
  if [ -f "$word" ]; then
    sha256sum "$word" >> "$next"
  else
    printf '%s\n' "$word" >> "$next"
  fi
done
if cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .inputs) changed"
fi

#!/bin/sh
# Content stamp
# Usage: stamp.sh STAMP FILE... [-- SETTING...]
# The stamp is rewritten only when the digest of the files and settings
# changes, so make redoes a stage on new content and never on a new date.

set -e
stamp=$1
shift
files=
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files="$files $1"
  shift
done
[ "$1" = "--" ] && shift

# Fail on a missing input rather than stamp without it
for file in $files; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done

digest=$( { sha256sum $files; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
echo "stamp: $(basename "$stamp" .stamp) inputs changed"

#!/bin/sh
# Content stamp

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

# Rewrite the stamp only on a new digest
# Make then redoes a stage on new content and never on a new date.
digest=$( { sha256sum $files; printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp"
echo "stamp: $(basename "$stamp" .stamp) inputs changed"

#!/bin/sh
# Content stamp of a stage's inputs

# Rewrite the stamp only when the inputs' content differs, so that make
# redoes a stage for a real change and not for a new date
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
cat "$@" | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi

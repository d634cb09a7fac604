#!/bin/sh
# content_hash.sh STAMP INPUT...
# Writes the SHA-256 of the inputs' contents and of $STAGE_SETTINGS to STAMP,
# touching it only when that changes, so that make redoes a stage on a change
# of content and never on a date alone.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for input in "$@"; do
  [ -f "$input" ] || { echo "content_hash: missing input $input" >&2; exit 1; }
done
{ sha256sum "$@" | awk '{print $1}'; echo "$STAGE_SETTINGS"; } | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then rm "$stamp.new"; else mv "$stamp.new" "$stamp"; fi

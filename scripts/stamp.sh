#!/bin/bash
# Content stamp of a stage's inputs: the stamp file is rewritten only when the
# text or a file's content changes, so make rebuilds on content, not dates.
# usage: stamp.sh STAMP TEXT FILE...
set -euo pipefail
stamp=$1
text=$2
shift 2

digest=$(mktemp)
trap 'rm -f "$digest"' EXIT
printf 'settings %s\n' "$text" > "$digest"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: $file is missing (stamp $stamp)" >&2
    exit 1
  fi
  printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file" >> "$digest"
done

mkdir -p "$(dirname "$stamp")"
if [ -f "$stamp" ] && cmp -s "$digest" "$stamp"; then
  exit 0
fi
if [ -f "$stamp" ]; then
  diff "$stamp" "$digest" | sed -n 's/^> /stamp: changed /p' >&2 || true
fi
cp "$digest" "$stamp"

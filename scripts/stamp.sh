#!/bin/sh
set -eu

stamp=$1
shift

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stamp: missing input $input" >&2
    exit 1
  fi
done

# Each input is named beside its content hash, so a renamed or added file
# counts as a change too. Dates play no part.
sum=$( {
  for input in "$@"; do
    printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
  done
  printf 'settings %s\n' "${STAMP_SETTINGS:-}"
} | sha256sum | cut -d' ' -f1)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  mkdir -p "$(dirname "$stamp")"
  echo "$sum" > "$stamp"
  echo "stamp: $stamp changed"
fi

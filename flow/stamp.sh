#!/usr/bin/env bash
# Stamp of a stage's inputs, written again only when its content changes
# usage: flow/stamp.sh [-n] STAMP [-s TEXT] [-m FILE] [FILE | FOLDER]...
#
# -m names a file that an earlier stage makes. Under -n, for make -n and
# make -q, such a file may be missing, and the stamp is then left as it is.
set -euo pipefail

usage="usage: flow/stamp.sh [-n] STAMP [-s TEXT] [-m FILE] [FILE | FOLDER]..."
dry_run=0
if [ "${1:-}" = -n ]; then
  dry_run=1
  shift
fi
[ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
stamp=$1
shift

fail() {
  echo "stamp: $1, $stamp is not written" >&2
  exit 1
}

mkdir -p "$(dirname "$stamp")"
content=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$content"' EXIT

# One line a text and one a file, with every file of a folder by its path
while [ $# -gt 0 ]; do
  case $1 in
    -s)
      [ $# -ge 2 ] || fail "-s needs a text"
      printf 'text %s\n' "$2" >> "$content"
      shift 2
      continue
      ;;
    -m)
      [ $# -ge 2 ] || fail "-m needs a file"
      shift
      if [ ! -e "$1" ] && [ $dry_run -eq 1 ]; then
        echo "stamp: $stamp waits for $1"
        exit 0
      fi
      ;;
  esac
  if [ -d "$1" ]; then
    files=$(cd "$1" && find . \( -type f -o -type l \) -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum) \
      || fail "folder $1 could not be read"
    [ -n "$files" ] || fail "folder $1 holds no files"
    printf '%s\n' "$files" | sed "s|^\([0-9a-f]*\)  \./|file \1 $1/|" >> "$content"
  elif [ -f "$1" ]; then
    digest=$(sha256sum < "$1") || fail "$1 could not be read"
    printf 'file %s %s\n' "${digest%% *}" "$1" >> "$content"
  else
    fail "$1 is missing"
  fi
  shift
done

# An unchanged stamp keeps its date
if cmp -s "$content" "$stamp"; then
  exit 0
fi

if [ -f "$stamp" ]; then
  changed=$(LC_ALL=C comm -3 <(LC_ALL=C sort "$stamp") <(LC_ALL=C sort "$content") \
    | awk '{ print ($1 == "file" ? $3 : "text") }' | LC_ALL=C sort -u)
  count=$(printf '%s\n' "$changed" | wc -l)
  names=$(printf '%s\n' "$changed" | head -n 4 | paste -sd ' ')
  [ "$count" -le 4 ] || names="$names and $((count - 4)) more"
  echo "stamp: $stamp changed: $names"
else
  echo "stamp: $stamp is new"
fi
chmod a+r "$content"
mv "$content" "$stamp"

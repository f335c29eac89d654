#!/bin/sh
# Fails if a netlist, DEF, GDS or database names the withdrawn memory
set -eu

withdrawn=fakeram_256x128

for tool in find grep zgrep; do
  command -v "$tool" > /dev/null || { echo "check_withdrawn: $tool not found" >&2; exit 2; }
done

# Files named on the command line must exist, the rest are found under build/
missing=0
for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "check_withdrawn: $file is missing" >&2
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

list=$(mktemp)
trap 'rm -f "$list"' EXIT
for file in "$@"; do
  echo "$file" >> "$list"
done
if [ -d build/ ]; then
  find -L build/ -type f \( -name '*.v' -o -name '*.v.gz' -o -name '*.def' -o -name '*.def.gz' \
    -o -name '*.gds' -o -name '*.gds.gz' -o -name '*.odb' \) >> "$list"
fi

found=0
checked=0
while read -r file; do
  checked=$((checked + 1))
  case $file in
    *.gz) if zgrep -a -q "$withdrawn" "$file"; then echo "$file"; found=1; fi ;;
    *) if grep -a -q "$withdrawn" "$file"; then echo "$file"; found=1; fi ;;
  esac
done < "$list"

if [ "$found" -ne 0 ]; then
  echo "check_withdrawn: FAIL, $withdrawn is named in the files above" >&2
  exit 1
fi
echo "check_withdrawn: $checked files, none names $withdrawn"

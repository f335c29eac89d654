#!/bin/sh
# Run-time copy of the ASAP7 platform without the withdrawn fakeram_256x128
set -eu

withdrawn=fakeram_256x128
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
target=${1:-build/kit/asap7}

test -d "$source_dir" || { echo "kit: no platform at $source_dir" >&2; exit 1; }

staging=$target.partial
rm -rf "$staging" "$target"
mkdir -p "$(dirname "$target")"
cp -a "$source_dir" "$staging"

# Views of the withdrawn memory
find "$staging" -name "*$withdrawn*" -print -delete | sed "s|^$staging/||" > "$target.removed"

# Mentions in configuration files
grep -rlI "$withdrawn" "$staging" | while read -r file; do
  sed -i "/$withdrawn/d" "$file"
  echo "${file#$staging/}" >> "$target.removed"
done

# Yosys and the memory checks read plain Liberty, so unpack beside the archives
for archive in "$staging"/lib/NLDM/*.lib.gz; do
  gunzip -c "$archive" > "${archive%.gz}"
done

# The copy must not name the memory anywhere, packed or not
if grep -rla "$withdrawn" "$staging" || zgrep -l "$withdrawn" "$staging"/lib/NLDM/*.gz; then
  echo "kit: $withdrawn is still named in the copy" >&2
  exit 1
fi

mv "$staging" "$target"
echo "kit: $target ready, removed:"
sed 's/^/  /' "$target.removed"

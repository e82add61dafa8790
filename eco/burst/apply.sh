#!/bin/sh
# ----------------------------------------------------------------------------
# apply.sh  Burst revision sources from the base and its patch
# ----------------------------------------------------------------------------

# Usage: eco/burst/apply.sh DEST (from the repository root; build/burst/src
# is the copy that the burst design descriptions name)

set -eu

dest=${1:?usage: eco/burst/apply.sh DEST}
root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$root/eco/burst/burst.patch

# A folder left by an earlier run is replaced, any other is refused
if [ -e "$dest" ] && [ ! -f "$dest/.burst_copy" ]; then
  echo "apply.sh: $dest exists and was not made by this script" >&2
  exit 1
fi
rm -rf "$dest"
mkdir -p "$dest"

for dir in rtl tb model designs tests; do
  cp -R "$root/$dir" "$dest/"
done

# No fuzz and no reject files: a base that has moved fails here
patch -d "$dest" -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
  --quiet < "$patch_file"

# The design descriptions name build/burst/src, so a copy made elsewhere
# points them at itself
case "$dest" in
  build/burst/src|./build/burst/src) ;;
  *) sed -i "s|build/burst/src/|${dest%/}/|g" "$dest"/designs/*_burst.json ;;
esac

touch "$dest/.burst_copy"
echo "burst sources in $dest"

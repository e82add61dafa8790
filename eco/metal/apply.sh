#!/bin/sh
# ----------------------------------------------------------------------------
# apply.sh  Metal change sources from the base and its patch
# ----------------------------------------------------------------------------

# Usage: eco/metal/apply.sh DEST (from the repository root; build/metal/src
# is the copy that the metal design description names)

set -eu

dest=${1:?usage: eco/metal/apply.sh DEST}
root=$(cd "$(dirname "$0")/../.." && pwd)
patch_file=$root/eco/metal/metal.patch

# Only a folder that this script made is replaced
if [ -e "$dest" ] && [ ! -f "$dest/.metal_copy" ]; then
  echo "apply.sh: $dest exists and was not made by this script" >&2
  exit 1
fi
rm -rf "$dest"
mkdir -p "$dest"

for dir in rtl tb model designs tests; do
  cp -R "$root/$dir" "$dest/"
done

# No fuzz and no reject files, so a base that has moved stops here
patch -d "$dest" -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch \
  --quiet < "$patch_file"

# The design description names build/metal/src
case "$dest" in
  build/metal/src|./build/metal/src) ;;
  *) sed -i "s|build/metal/src/|${dest%/}/|g" "$dest"/designs/fse_top_metal.json ;;
esac

touch "$dest/.metal_copy"
echo "metal sources in $dest"

#!/bin/sh
# ============================================================================
# apply.sh
# Copy of the design with an ECO's patches applied
# ============================================================================
# eco/apply.sh SOURCE DEST PATCH_DIR
#
# Copies rtl/, tb/, model/ and design.json from SOURCE (the repository root or
# an earlier ECO's copy) to DEST, applies PATCH_DIR/*.patch in name order,
# and points design.json's RTL and bench files at the copy, so that signoff
# run from the repository root reads the patched design.

set -eu

source_dir=$1
dest_dir=$2
patch_dir=$3

rm -rf "$dest_dir"
mkdir -p "$dest_dir"
for part in rtl tb model design.json; do
  cp -r "$source_dir/$part" "$dest_dir/"
done

# Paths in a copied design.json already point at SOURCE: take them back to
# the repository's own names before patching.
python3 - "$dest_dir/design.json" "$source_dir" <<'PY'
import json, sys
path, source = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(path))
def strip(name):
    return name[len(source):] if source != "./" and name.startswith(source) else name
design["files"] = [strip(f) for f in design["files"]]
design["bench"]["files"] = [strip(f) for f in design["bench"]["files"]]
design["bench"]["inc"] = [strip(f) for f in design["bench"]["inc"]]
json.dump(design, open(path, "w"), indent=2)
PY

found=0
for patch_file in "$patch_dir"/*.patch; do
  [ -e "$patch_file" ] || continue
  patch -d "$dest_dir" -p1 -s --no-backup-if-mismatch --forward < "$patch_file"
  found=1
done
if [ "$found" -eq 0 ]; then
  echo "apply.sh: no patch in $patch_dir" >&2
  exit 1
fi

python3 - "$dest_dir/design.json" "$dest_dir" <<'PY'
import json, sys
path, dest = sys.argv[1], sys.argv[2].rstrip("/") + "/"
design = json.load(open(path))
design["files"] = [dest + f for f in design["files"]]
design["bench"]["files"] = [dest + f for f in design["bench"]["files"]]
design["bench"]["inc"] = [dest + f for f in design["bench"]["inc"]]
json.dump(design, open(path, "w"), indent=2)
PY

#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# kit.sh  --  Build the run-time ASAP7 kit view
# ----------------------------------------------------------------------------

set -euo pipefail

source_dir=$(realpath "$1")
kit_dir=$(realpath -m "$2")

# The memory release withdrew the 256x256 shape, so its abstract, views and
# model are left out. Everything else is copied as installed.
withdrawn='fakeram7_256x256'

if [ ! -f "$source_dir/lef/asap7_tech_1x_201209.lef" ]; then
    echo "kit.sh: no ASAP7 platform at $source_dir" >&2
    exit 1
fi

rm -rf "$kit_dir.new"
mkdir -p "$kit_dir.new"

# ----------------------------------------------------------------------------
# Copy the platform
# ----------------------------------------------------------------------------

(cd "$source_dir" && find . -type f ! -name "${withdrawn}*" -print0) |
    (cd "$source_dir" && xargs -0 cp --parents -t "$kit_dir.new")

# ----------------------------------------------------------------------------
# Unzip Liberty for the logic flavours
# ----------------------------------------------------------------------------

for flavour in LVT SLVT RVT; do
    for corner in SS TT FF; do
        for zipped in "$kit_dir.new"/lib/NLDM/asap7sc7p5t_*_"${flavour}"_"${corner}"_nldm_*.lib.gz; do
            gunzip "$zipped"
        done
    done
done

# ----------------------------------------------------------------------------
# Check and record
# ----------------------------------------------------------------------------

if find "$kit_dir.new" -name "${withdrawn}*" | grep -q .; then
    echo "kit.sh: $withdrawn still present" >&2
    exit 1
fi

for needed in lef/fakeram_256x128.lef lef/fakeram7_64x256.lef \
              lib/NLDM/fakeram_256x128.lib lib/NLDM/fakeram7_64x256.lib \
              lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib; do
    if [ ! -f "$kit_dir.new/$needed" ]; then
        echo "kit.sh: $needed missing from the kit" >&2
        exit 1
    fi
done

(cd "$kit_dir.new" && find . -type f ! -name MANIFEST -print0 | sort -z | xargs -0 sha256sum) \
    > "$kit_dir.new/MANIFEST"

rm -rf "$kit_dir"
mv "$kit_dir.new" "$kit_dir"
echo "kit.sh: $(wc -l < "$kit_dir/MANIFEST") files in $kit_dir, $withdrawn removed"

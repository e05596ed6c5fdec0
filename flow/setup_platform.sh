#!/usr/bin/env bash
# Builds the SLVT-free run-time copy of the ASAP7 platform that every flow step reads.
#
#   flow/setup_platform.sh [TARGET]          copy into TARGET (default build/platform/asap7) and check it
#   flow/setup_platform.sh --check DIR       check an existing copy only
#
# The die variant has no SLVT implant mask, so no SLVT view may reach any tool.
# Whole SLVT files are left out, SLVT macros are cut out of the mixed multi-bit
# flop LEFs, and the Liberty files are unpacked so that every tool reads them alike.
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Exit 1 with a list of findings if any SLVT view is left in a platform copy.
check_copy() {
    local dir=$1
    local found=0

    if [[ ! -d $dir/lib/NLDM || ! -d $dir/lef || ! -f $dir/config.mk ]]; then
        echo "setup_platform: $dir is not a platform copy" >&2
        return 1
    fi

    # File names
    while IFS= read -r name; do
        echo "SLVT file: $name" >&2
        found=1
    done < <(find "$dir" -type f \( -name '*SLVT*' -o -name '*_SL_*' -o -name '*_SL.v' \))

    # Cells in Liberty, LEF, GDS and Verilog
    while IFS= read -r name; do
        echo "SLVT cell in: $name" >&2
        found=1
    done < <(grep -rlaE '_ASAP7_75t_SL\b' "$dir/lib" "$dir/lef" "$dir/gds" "$dir/yoSys" "$dir/verilog" || true)

    # Packed Liberty that a grep can't see into
    while IFS= read -r name; do
        echo "packed Liberty left: $name" >&2
        found=1
    done < <(find "$dir" -type f -name '*.lib.gz')

    # Settings that would name an SLVT file
    if grep -nE 'SLVT_|_SL_|_SL\.|\.lib\.gz' "$dir/config.mk" >&2; then
        echo "config.mk still names SLVT or packed files" >&2
        found=1
    fi

    if (( found )); then
        echo "setup_platform: FAIL, $dir holds SLVT views" >&2
        return 1
    fi
    echo "setup_platform: $dir holds no SLVT view"
}

if [[ ${1:-} == --check ]]; then
    check_copy "${2:?--check needs a folder}"
    exit
fi

target=${1:-$repo/build/platform/asap7}
staging=$target.partial
rm -rf "$staging"
mkdir -p "$staging"

# Plain copy without SLVT files
tar -C "$source_dir" -chf - \
    --exclude='*SLVT*' --exclude='*_SL_*' --exclude='*_SL.v' . | tar -C "$staging" -xf -

# Unpack Liberty
find "$staging/lib" -name '*.lib.gz' -exec gunzip -f {} +

# Cut SLVT macros out of the mixed multi-bit flop LEFs
for lef in "$staging"/lef/asap7sc7p5t_DF*.lef; do
    awk '
        /^MACRO .*_ASAP7_75t_SL$/ { skip = 1 }
        !skip { print }
        skip && /^END .*_ASAP7_75t_SL$/ { skip = 0 }
    ' "$lef" > "$lef.new"
    mv "$lef.new" "$lef"
done

# Settings for ORFS users of the copy
sed -i -e 's/\.lib\.gz/.lib/g' "$staging/config.mk"
cat >> "$staging/config.mk" <<'EOF'

# SLVT-free die: the SLVT views are not in this copy
ifneq ($(filter SLVT,$(ASAP7_USE_VT)),)
  $(error ASAP7_USE_VT names SLVT, which this die variant does not have)
endif
export DONT_USE_CELLS += *_ASAP7_75t_SL
EOF

check_copy "$staging"

rm -rf "$target"
mv "$staging" "$target"
touch "$target/.complete"
echo "setup_platform: wrote $target"

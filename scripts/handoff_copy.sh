#!/usr/bin/env bash
# Copy of one hand-off file
set -uo pipefail

source=$1
target=$2
mkdir -p "$(dirname "$target")"

# Refuse a copy that differs from its source
# A layout or sign-off run can rewrite a file while it is copied.
cp "$source" "$target.new" && cmp -s "$source" "$target.new" || {
    rm -f "$target.new"
    echo "handoff: $source changed while it was copied: FAIL"
    exit 1
}
mv "$target.new" "$target"
echo "handoff: copied $source to $target"

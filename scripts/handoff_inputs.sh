#!/usr/bin/env bash
# Record of the hand-off's inputs
set -uo pipefail

record=$1
shift

# Name every missing input, then stop
missing=0
for file in "$@"; do
    if [ ! -r "$file" ]; then
        echo "handoff: missing input $file; build it with the final layout or the sign-off run first"
        missing=$((missing + 1))
    fi
done
if [ $missing -gt 0 ]; then
    echo "handoff: $missing inputs missing: FAIL"
    exit 1
fi

# Write the record only when a file's size or time has changed
mkdir -p "$(dirname "$record")"
stat -L -c '%n %s %Y' "$@" > "$record.new"
if cmp -s "$record.new" "$record"; then
    rm "$record.new"
else
    mv "$record.new" "$record"
    echo "handoff: inputs of $record changed"
fi

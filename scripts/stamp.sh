#!/bin/bash
set -euo pipefail

stamp=$1
next=$stamp.next
mkdir -p "$(dirname "$stamp")"

# settings, then the files read, then the earlier stamps by name alone, so
# that the content does not depend on where the build folder is
{
    printf 'settings %s\n' "${STAMP_SETTINGS:-}"
    if [ -n "${STAMP_FILES:-}" ]; then
        sha256sum $STAMP_FILES
    fi
    for earlier in ${STAMP_AFTER:-}; do
        hash=$(sha256sum < "$earlier")
        printf '%s  after %s\n' "${hash%% *}" "$(basename "$earlier")"
    done
} > "$next"

if cmp -s "$stamp" "$next"; then
    rm "$next"
    exit 0
fi

# what changed
if [ -f "$stamp" ]; then
    changed=$(diff "$stamp" "$next" | sed -n 's/^> \([0-9a-f]\{64\}  \)\{0,1\}//p' | paste -s -d ' ' -) || true
    echo "stamp $(basename "$stamp"): ${changed:-inputs removed}"
else
    echo "stamp $(basename "$stamp"): new"
fi
mv "$next" "$stamp"

#!/usr/bin/env bash
# ============================================================================
# listed_run.sh
# Runs a project check against its pending-list row
# ============================================================================
# Usage: listed_run.sh KEY COMMAND [ARGS...]
set -uo pipefail

key="$1"
shift
pending="${PENDING_FILE:-signoff/pending}"

listed=0
if [ -r "$pending" ] && grep -q "^${key}[[:space:]]" "$pending"; then
    listed=1
fi

"$@"
status=$?

# A failure stands only where the row names it; a listed check that now
# passes must lose its row.
if [ "$status" -ne 0 ] && [ "$listed" -eq 1 ]; then
    echo "LISTED MISS $key: failed with status $status, as $pending says"
    exit 0
fi
if [ "$status" -ne 0 ]; then
    echo "FAIL $key: status $status, and $pending has no row for it"
    exit 1
fi
if [ "$listed" -eq 1 ]; then
    echo "FAIL $key: passes, but $pending still lists it"
    exit 1
fi
echo "PASS $key"

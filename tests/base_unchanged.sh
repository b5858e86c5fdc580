#!/usr/bin/env bash
# Compares two checkouts' stage-input digests of the lane, the chip and the
# ECO chip, and what make -n prints for their layouts and sign-offs. Each
# checkout must have an empty or missing build folder, since make -n prints
# only what is still to build.
#   tests/base_unchanged.sh REFERENCE_CHECKOUT CHECKOUT
set -eu -o pipefail
if [ $# -ne 2 ]; then
    echo "usage: $0 REFERENCE_CHECKOUT CHECKOUT" >&2
    exit 2
fi

targets="gds-chip gds-eco1 signoff-chip signoff-eco1"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

for side in 1 2; do
    folder=${!side}
    if [ -n "$(ls -A "$folder/build/" 2>/dev/null)" ]; then
        echo "FAIL $folder: its build folder is not empty"
        exit 1
    fi
    make -C "$folder" --no-print-directory -n $targets > "$work/commands.$side"
    make -C "$folder" --no-print-directory -pn gds-chip 2>/dev/null \
        | grep -E '^(LANE|CHIP|ECO1)_[A-Z0-9_]*_ID :?= ' | sort > "$work/digests.$side"
done

failed=0
digests=$(wc -l < "$work/digests.1")
commands=$(wc -l < "$work/commands.1")
if [ "$digests" -eq 0 ] || [ "$commands" -eq 0 ]; then
    echo "FAIL no digests or no commands read from $1"
    failed=1
fi
if ! diff "$work/digests.1" "$work/digests.2"; then
    echo "FAIL stage-input digests differ"
    failed=1
fi
if ! diff "$work/commands.1" "$work/commands.2"; then
    echo "FAIL make -n $targets differs"
    failed=1
fi
if [ $failed -eq 0 ]; then
    echo "PASS $digests stage-input digests and $commands lines of make -n $targets equal"
fi
exit $failed

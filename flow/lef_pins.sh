#!/usr/bin/env bash
# An abstract without its obstructions: its size, pins and their shapes, for
# the comparison of a partition's early and routed abstracts in the Makefile.
# A file without a MACRO or a PIN fails.
set -euo pipefail
grep -q '^MACRO ' "$1" && grep -q '^  PIN ' "$1" || { echo "no macro with pins in $1" >&2; exit 1; }
awk '/^  OBS/ { skip = 1 } skip && /^  END$/ { skip = 0; next } !skip' "$1"

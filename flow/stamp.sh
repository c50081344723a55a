#!/usr/bin/env bash
set -euo pipefail
stamp=$1
shift

digest() {
  for input in "$@"; do
    # SECTION@FILE counts only the lines under "# SECTION" in FILE
    if [[ $input == *@* ]]; then
      section=${input%%@*}
      file=${input#*@}
      printf '%s ' "$input"
      awk -v head="# $section" '
        /^# [A-Z][A-Z ]*$/ { inside = ($0 == head) }
        inside' "$file" | sha256sum
    else
      printf '%s ' "$input"
      sha256sum < "$input"
    fi
  done | sha256sum | cut -d' ' -f1
}

mkdir -p "$(dirname "$stamp")"
new=$(digest "$@")
if [[ ! -f $stamp || $(cat "$stamp") != "$new" ]]; then
  echo "$new" > "$stamp"
fi

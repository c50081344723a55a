#!/usr/bin/env bash
set -euo pipefail
stamp=$1
shift

digest() {
  for input in "$@"; do
    # value:TEXT counts TEXT itself, such as a list of corners
    if [[ $input == value:* ]]; then
      printf '%s\n' "$input"
    # SECTION@FILE counts only the lines under "# SECTION" in FILE
    elif [[ $input == *@* ]]; then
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

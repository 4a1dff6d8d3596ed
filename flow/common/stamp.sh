#!/bin/sh
# Content stamp of a stage

# Hash every input file and list every setting
# The stamp is replaced only when its text changes, so a stage runs again only on new content.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for word in "$@"; do
  if [ -f "$word" ]; then
    printf '%s %s\n' "$(sha256sum < "$word" | cut -c1-64)" "$word"
  else
    printf 'setting %s\n' "$word"
  fi
done > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "stamp: $(basename "$stamp") has new inputs"
fi

#!/usr/bin/env bash
# ==============================================================================
# apply_c0_flow.sh        Revision C0 stage scripts from the c0/flow patches
# ==============================================================================
set -eu

out=${1:-build/c0/src}

# Copies of the shared stages on the C0 settings
rm -rf "$out/flow"
mkdir -p "$out/flow"
for file in flow/*.tcl; do
  if [ "$file" = flow/settings.tcl ]; then
    continue
  fi
  sed 's|^source flow/settings\.tcl$|source c0/flow/settings.tcl|' "$file" > "$out/$file"
  if ! grep -q '^source c0/flow/settings\.tcl$' "$out/$file"; then
    echo "apply_c0_flow.sh: $file does not source flow/settings.tcl" >&2
    exit 1
  fi
done

for file in c0/flow/*.patch; do
  patch -p1 --batch --forward --quiet --fuzz 0 -d "$out" -i "$PWD/$file"
done

# Leftovers of a patch that did not apply cleanly
leftovers=$(find "$out/flow" -name '*.rej' -o -name '*.orig')
if [ -n "$leftovers" ]; then
  echo "apply_c0_flow.sh: rejected or fuzzy hunks in $out:" $leftovers >&2
  exit 1
fi

# Stages of C0 alone
for file in c0/flow/*.tcl; do
  if [ "$file" != c0/flow/settings.tcl ]; then
    cp "$file" "$out/flow/"
  fi
done
echo "$out/flow: $(ls c0/flow/*.patch | wc -l) patches applied"

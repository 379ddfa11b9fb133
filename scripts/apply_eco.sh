#!/usr/bin/env bash
# ==============================================================================
# apply_eco.sh        Revision B1 sources and cases from the eco/ patches
# ==============================================================================
set -eu

out=${1:-build/b1}

# Copies of the frozen sources
rm -rf "$out/rtl" "$out/model" "$out/tb" "$out/tests"
mkdir -p "$out/tests/cases"
cp -r rtl model tb "$out/"
rm -rf "$out/model/__pycache__"
cp tests/cases/README.rst "$out/tests/cases/"

for file in eco/*.patch; do
  patch -p1 --batch --forward --quiet -d "$out" -i "$PWD/$file"
done

# Leftovers of a patch that did not apply cleanly
leftovers=$(find "$out/rtl" "$out/model" "$out/tb" "$out/tests" -name '*.rej' -o -name '*.orig')
if [ -n "$leftovers" ]; then
  echo "apply_eco.sh: rejected or fuzzy hunks in $out:" $leftovers >&2
  exit 1
fi
echo "$out: $(ls eco/*.patch | wc -l) patches applied"

# B1 cases from the patched model, once its own checks pass
python3 "$out/model/check_model.py"
python3 "$out/model/gen_cases.py" --revision B1 --output "$out/tests/cases" > "$out/tests/cases/gen_cases.log"
echo "$out/tests/cases: $(ls -d "$out"/tests/cases/*/ | wc -l) B1 cases generated"

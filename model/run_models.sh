#!/bin/sh
# usage: model/run_models.sh [build_dir] [model.CONSTANT=value ...]
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=build/model
case "${1:-}" in
  "" | *=*) ;;
  *) build_dir=$1; shift ;;
esac
time_limit=300
threads=4

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run_models: $tool not found (rumur is the Debian package rumur)" >&2
    exit 2
  fi
done
mkdir -p "$build_dir" || exit 2

# Overrides name a model, so only the models named are checked.
models="protocol pipeline"
if [ $# -gt 0 ]; then
  models=""
  for setting in "$@"; do
    name=${setting%%.*}
    case " $models " in
      *" $name "*) ;;
      *) models="$models $name" ;;
    esac
  done
fi

passed=0
failed=0
for name in $models; do
  source="$model_dir/$name.m"
  if [ ! -f "$source" ]; then
    echo "run_models: no model $source" >&2
    failed=$((failed + 1))
    continue
  fi
  work="$build_dir/$name"
  cp "$source" "$work.m"

  for setting in "$@"; do
    case "$setting" in
      "$name".*) ;;
      *) continue ;;
    esac
    constant=${setting#*.}
    key=${constant%%=*}
    value=${constant#*=}
    if ! grep -q "^  $key: [0-9]*;" "$work.m"; then
      echo "run_models: $name has no constant $key" >&2
      exit 2
    fi
    sed -i "s/^  $key: [0-9]*;/  $key: $value;/" "$work.m"
  done

  echo "== $name: $(grep -E '^  [A-Z_]+: [0-9]+;' "$work.m" | tr -d ' ;' | tr '\n' ' ')"

  # A final state that is not quiet is the deadlock, so only states with no rule enabled count.
  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$work.c" "$work.m" >"$work.gen.log" 2>&1; then
    cat "$work.gen.log"
    echo "$name: FAIL (rumur could not generate the verifier)"
    failed=$((failed + 1))
    continue
  fi
  if ! cc -O2 -mcx16 -o "$work" "$work.c" -lpthread >"$work.cc.log" 2>&1; then
    cat "$work.cc.log"
    echo "$name: FAIL (verifier did not compile)"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout "$time_limit" "$work" >"$work.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  grep -E '^	cover .* not hit' "$work.log"
  summary=$(grep -E 'states, [0-9]+ rules fired' "$work.log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')
  if [ $status -eq 124 ]; then
    echo "$name: FAIL (time limit of $time_limit s reached, cut the model down)"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$work.log"; then
    sed -n '/error trace for the error/,/End of the error trace/p' "$work.log" | grep -E '^(Rule|Startstate)|^	[^ ]' | head -60
    echo "$name: FAIL (exit $status, $summary) see $work.log"
    failed=$((failed + 1))
  else
    echo "$name: PASS ($summary, $seconds s wall)"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

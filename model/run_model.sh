#!/bin/bash
# Build and run one Murphi model with the rumur checker.
# usage: run_model.sh [--expect-error TEXT] [--build-only | --check-only] OUT_DIR MODEL.m
set -u

expect=""
steps="build check"
while [ $# -gt 2 ]; do
  case "$1" in
    --expect-error) expect=$2; shift 2 ;;
    --build-only) steps="build"; shift ;;
    --check-only) steps="check"; shift ;;
    *) break ;;
  esac
done
if [ $# -ne 2 ]; then
  echo "usage: $0 [--expect-error TEXT] [--build-only | --check-only] OUT_DIR MODEL.m" >&2
  exit 2
fi
out=$1
model=$2
name=$(basename "$model" .m)
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

fail() {
  echo "$name: FAIL: $*"
  echo "$name: FAIL: $*" > "$out/$name.summary"
  exit 1
}

mkdir -p "$out"
rm -f "$out/$name.summary"

# Generate and compile. The verifier takes no options, so the thread count
# and the seen-set size are fixed here.
if [[ $steps == *build* ]]; then
  rm -f "$out/$name" "$out/$name.log" "$out/$name.build"
  command -v rumur >/dev/null || fail "rumur not found"
  command -v cc >/dev/null || fail "cc not found"
  test -r "$model" || fail "cannot read $model"
  built=$(date +%s)
  rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
    --set-capacity 1073741824 --output "$out/$name.c" "$model" \
    > "$out/$name.gen.log" 2>&1 || fail "rumur could not generate the verifier (see $out/$name.gen.log)"
  cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" \
    > "$out/$name.cc.log" 2>&1 || fail "verifier did not compile (see $out/$name.cc.log)"
  echo $(( $(date +%s) - built )) > "$out/$name.build"
fi
[[ $steps == *check* ]] || exit 0

# Run
test -x "$out/$name" || fail "no verifier in $out, build it first"
rm -f "$out/$name.log"
timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
rc=$?
[ $rc -eq 124 ] && fail "no result within ${limit} s"

explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$out/$name.log" \
  | tail -n 1 | sed -E 's/^[[:space:]]*([0-9]+ states, [0-9]+ rules fired) in ([0-9]+)s\./\1 in \2 s/')
[ -n "$explored" ] || fail "no state count in $out/$name.log (exit $rc)"
unhit=$(grep -c 'not hit$' "$out/$name.log")

if [ -n "$expect" ]; then
  [ $rc -ne 0 ] || fail "expected an error, the checker found none"
  grep -qF -- "$expect" "$out/$name.log" || fail "expected \"$expect\", see $out/$name.log"
  echo "$name: failed as expected ($expect), $explored" | tee "$out/$name.summary"
  exit 0
fi

grep -q '^[[:space:]]*No error found\.$' "$out/$name.log" && [ $rc -eq 0 ] \
  || fail "checker reported an error, exit $rc, $unhit covers not hit (see $out/$name.log)"
[ "$unhit" -eq 0 ] || fail "$unhit covers not hit"
echo "$name: pass, $explored ($threads threads), $(cat "$out/$name.build" 2>/dev/null || echo '?') s to build" \
  | tee "$out/$name.summary"

#!/bin/sh
# usage: check_model.sh MODEL.m WORK_DIR [FAULT EXPECTED_ERROR]
# With FAULT 0 the model must finish without error. With a seeded FAULT it must fail with EXPECTED_ERROR.
set -eu

model=$1
work=$2
fault=${3:-0}
expected=${4:-}
name=$(basename "$model" .m)
threads=2
if [ "$fault" != 0 ]; then
    name=${name}_fault$fault
    threads=1
fi

fail() {
    echo "FAIL $name: $1"
    exit 1
}

command -v rumur > /dev/null || fail "rumur is not installed"
command -v cc > /dev/null || fail "cc is not installed"
[ -f "$model" ] || fail "$model not found"
grep -q '^  FAULT: 0;$' "$model" || fail "$model has no FAULT constant"
run=$work/$name
mkdir -p "$run"
[ ! "$model" -ef "$run/model.m" ] || fail "the model lies in its own run folder $run"

# seeded faults are selected by editing a copy of the model
sed "s/^  FAULT: 0;\$/  FAULT: $fault;/" "$model" > "$run/model.m"
rumur --quiet --threads "$threads" --deadlock-detection stuck --colour off \
    --output "$run/verifier.c" "$run/model.m" || fail "rumur could not generate the verifier"
cc -O2 -mcx16 -o "$run/verifier" "$run/verifier.c" -lpthread || fail "the verifier does not compile"

# a model that runs past five minutes must be cut down
status=0
timeout 300 "$run/verifier" > "$run/verifier.log" 2>&1 || status=$?
[ "$status" != 124 ] || fail "time-out after 300 s (log $run/verifier.log)"

count='^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$'
explored=$(grep -E "$count" "$run/verifier.log" | sed 's/^[[:space:]]*//') || true
[ -n "$explored" ] || fail "no state count in $run/verifier.log (exit status $status)"
found=$(sed -n '/error trace for the error:/{n;n;p;q}' "$run/verifier.log" | sed 's/^[[:space:]]*//')

if [ "$fault" = 0 ]; then
    [ "$status" = 0 ] || fail "exit status $status, ${found:-see $run/verifier.log}"
    grep -q 'No error found\.' "$run/verifier.log" || fail "no result line in $run/verifier.log"
    case $explored in
        "0 states"*) fail "the verifier explored no state" ;;
    esac
    echo "PASS $name: no error, $explored"
else
    [ "$status" != 0 ] || fail "the seeded fault was not caught"
    [ "$found" = "$expected" ] || fail "expected '$expected', got '${found:-nothing}'"
    echo "PASS $name: caught ($found), $explored"
fi

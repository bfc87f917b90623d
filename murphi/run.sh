#!/bin/bash
# ============================================================================
# run.sh : build and check one Murphi model or planted fault
# ============================================================================

set -u

if [ $# -ne 2 ] && [ $# -ne 5 ]; then
    echo "usage: run.sh MODEL BUILD [CONSTANT VALUE EXPECTED_MESSAGE]" >&2
    exit 2
fi

model=$1
build=$2
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-300}
source_file=$(dirname "$0")/$model.m

for tool in rumur cc timeout; do
    if ! command -v $tool > /dev/null; then
        echo "$model: $tool not found (rumur is the Debian package rumur)" >&2
        exit 1
    fi
done

mkdir -p "$build"

# ============================================================================
# Source, with one constant changed for a planted fault
# ============================================================================

if [ $# -eq 5 ]; then
    constant=$3
    value=$4
    expected=$5
    name=$model-$(echo "$constant" | tr 'A-Z_' 'a-z-')-$value
    sed "s/^\(  $constant *: *\)[0-9]*;/\1$value;/" "$source_file" > "$build/$name.m"
    if ! grep -q "^  $constant *: *$value;" "$build/$name.m"; then
        echo "$name: constant $constant not found in $model.m" >&2
        exit 1
    fi
else
    name=$model
    expected=
    cp "$source_file" "$build/$name.m"
fi

# ============================================================================
# Verifier
# ============================================================================

rumur --quiet --threads "$threads" --pack-state off \
      --output "$build/$name.c" "$build/$name.m" || exit 1
cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" || exit 1

start=$(date +%s)
timeout "$time_limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
reported=$(sed -n '/error trace for the error/,$p' "$build/$name.log" | sed -n '2,4p' | grep -v '^\s*$' | head -1 | sed 's/^\s*//')

# ============================================================================
# Verdict
# ============================================================================

if [ $status -eq 124 ]; then
    echo "$name: FAILED, no result within $time_limit s" >&2
    exit 1
fi

if [ -z "$expected" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "$name: no error, $explored in $elapsed s"
        grep 'cover ".*" hit' "$build/$name.log" | sed 's/^\s*/    /'
        exit 0
    fi
    echo "$name: FAILED (exit status $status): $reported, see $build/$name.log" >&2
    grep 'cover ".*" not hit' "$build/$name.log" | sed 's/^\s*/    /' >&2
    exit 1
fi

# A planted fault passes only when the verifier stops on the expected message.
if [ $status -ne 0 ] && [[ "$reported" == *"$expected"* ]]; then
    echo "$name: reported \"$expected\", $explored in $elapsed s"
    exit 0
fi
echo "$name: FAILED, \"$expected\" not reported (exit status $status), see $build/$name.log" >&2
exit 1

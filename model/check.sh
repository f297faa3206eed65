#!/bin/sh
# ============================================================================
# check.sh   Build and run one Murphi model with rumur
# ============================================================================

set -eu

model=$1
build=$2
seed=${3:-}
threads=2
limit=300

name=$(basename "$model" .m)
mkdir -p "$build"
source=$model

# ---- Seeded copy ----
if [ -n "$seed" ]; then
  name=$name-$(basename "$seed" .patch | sed "s/^[a-z]*_//")
  cp "$model" "$build/$name.m"
  patch -s "$build/$name.m" < "$seed"
  source=$build/$name.m
fi

# ---- Verifier ----
rumur --quiet --threads "$threads" --deadlock-detection stuck --pack-state off \
  --colour off --output "$build/$name.c" "$source"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# ---- Run ----
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

explored=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in.*/\1 states  \2 rules/p' "$build/$name.log" | tail -n 1)
found=$(sed -n '/error trace for the error/{n;n;p;}' "$build/$name.log" | sed 's/^[[:space:]]*//' | head -n 1)

if [ "$status" -eq 124 ]; then
  verdict="TIME-OUT after $limit s"
elif [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  verdict="no error"
elif grep -q "error(s) found" "$build/$name.log"; then
  verdict="error: $found"
else
  verdict="verifier failed (exit $status)"
fi

printf '%-52s %-34s %5d s   %s\n' "$name" "${explored:-no summary}" "$seconds" "$verdict"

# A seeded copy passes only when the verifier finds its bug.
if [ -n "$seed" ]; then
  case $verdict in error:*) exit 0 ;; *) exit 1 ;; esac
fi
[ "$verdict" = "no error" ]

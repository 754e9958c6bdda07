#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/model/check

if ! command -v verilator >/dev/null; then
  echo "MODEL FAIL: verilator not found"
  exit 1
fi

# Verilator 5.032 builds the model but loses real members of unpacked structs, so older tools are refused.
version=$(verilator --version | awk '{print $2}')
if ! printf '5.046\n%s\n' "$version" | sort -V -C; then
  echo "MODEL FAIL: verilator $version is older than 5.046"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"

# BUILD
if ! verilator --binary --timing -Wno-fatal -j 4 --top-module model_check -Mdir "$out/obj" \
    "$root/model/dasyure_model_pkg.sv" "$root/tests/model/model_check.sv" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "MODEL FAIL: build"
  exit 1
fi

# RUN
timeout 120 "$out/obj/Vmodel_check" "$@" > "$out/run.log" 2>&1
status=$?
grep -E "^(FIGURE|MISS|KNOWN MISS|MODEL FAIL)" "$out/run.log"
if [ $status -ne 0 ]; then
  echo "MODEL FAIL: exit status $status"
  exit 1
fi
if grep -q "^MODEL FAIL" "$out/run.log" || ! grep -qx "MODEL PASS" "$out/run.log"; then
  echo "MODEL FAIL"
  exit 1
fi

# EXACT-INTEGER CHECK
if ! timeout 60 "$out/obj/Vmodel_check" +dump > "$out/dump.txt" 2>&1; then
  echo "MODEL FAIL: dump run"
  exit 1
fi
if ! timeout 120 python3 "$root/tests/model/spec_check.py" "$out/dump.txt"; then
  echo "MODEL FAIL: exact-integer check"
  exit 1
fi
echo "MODEL PASS"

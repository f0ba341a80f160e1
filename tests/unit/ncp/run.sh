#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${NCP_BUILD:-$root/build/ncp}
here=$root/tests/unit/ncp
threads=${THREADS:-4}
seed=${SEED:-1}
ready=${READY:-80}

rtl=(ncp_rotator ncp_demap ncp_div5 ncp_engine ncp_reader ncp_parser ncp_control
     ncp_job_queue ncp_ptr_queue ncp_plc_gather ncp_decoder cell_clock_gate)
sources=()
for name in "${rtl[@]}"; do
  sources+=("$root/rtl/$name.sv")
done

mkdir -p "$out"
python3 "$here/ncp_vectors.py" "$out/vectors" > "$out/vectors.log"

verilator --binary --timing -j "$threads" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --x-assign unique --x-initial unique --top-module ncp_decoder_tb \
  --Mdir "$out/obj" -o ncp_decoder_tb \
  "$here/ncp_decoder_tb.sv" "${sources[@]}" "$root/tb/models/asap7_cells.v" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

status=0
total_pass=0
total_fail=0
for case_dir in "$out"/vectors/*/; do
  name=$(basename "$case_dir")
  log=$out/$name.log
  if "$out/obj/ncp_decoder_tb" +case="$case_dir" +seed="$seed" +ready="$ready" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1; then
    :
  else
    status=1
  fi
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
  if [ -z "$result" ]; then
    echo "$name: no result line"
    status=1
    total_fail=$((total_fail + 1))
    continue
  fi
  echo "$name: $result"
  pass=${result%% passed*}
  fail=${result#*, }
  fail=${fail%% failed*}
  total_pass=$((total_pass + pass))
  total_fail=$((total_fail + fail))
  [ "$fail" = 0 ] || status=1
done
echo "$total_pass passed, $total_fail failed"
exit $status

#!/bin/bash
# Scan shift simulation of a stitched netlist.
# Usage: scan_shift.sh NETLIST CHAIN_LIST WORK_FOLDER
# Exit status 0 is a pass, 1 a chain that does not shift as listed, and 2 a
# run that could not be made.
set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 NETLIST CHAIN_LIST WORK_FOLDER" >&2
  exit 2
fi
netlist=$1
chains=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=${RFE_SCAN_THREADS:-4}
build_seconds=${RFE_SCAN_BUILD_SECONDS:-3600}
run_seconds=${RFE_SCAN_RUN_SECONDS:-3600}

unusable() {
  echo "FAIL scan shift: $*"
  exit 2
}

for tool in yosys verilator iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || unusable "$tool is not installed"
done
[ -s "$netlist" ] || unusable "no netlist $netlist"
[ -s "$chains" ] || unusable "no chain list $chains"
mkdir -p "$work" || unusable "cannot create $work"

# cell models from the kit's Liberty, which has no function for the clock gates
if [ ! -s "$work/cells.v" ]; then
  script=""
  for vt in LVT SLVT RVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
      file=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2> /dev/null | head -1)
      [ -n "$file" ] || unusable "no $group $vt Liberty in $lib_dir"
      script+="read_liberty -ignore_miss_func $file; "
    done
  done
  timeout 600 yosys -q -l "$work/cells.log" -p "${script}write_verilog -noattr $work/cells.v.part" \
    > /dev/null || unusable "yosys could not read the cell models, see $work/cells.log"
  mv "$work/cells.v.part" "$work/cells.v"
fi

python3 "$here/prepare_shift.py" --netlist "$netlist" --chains "$chains" --out "$work" \
  --models "$work/cells.v" "$here/fakeram_models.v"
status=$?
[ $status -le 1 ] || exit 2
failed=$status

sources=("$here/scan_shift_tb.sv" "$work/cells.v" "$work/clock_gates.v" "$here/fakeram_models.v" "$netlist")
stale() {
  [ -e "$1" ] || return 0
  for file in "${sources[@]}" "$work/scan_ports.svh"; do
    [ "$file" -nt "$1" ] && return 0
  done
  return 1
}

# Verilator has no X, so Icarus runs the same testbench in four states beside
# the Verilator build, where an unknown bit at scan_out fails.
(
  if stale "$work/shift.vvp"; then
    rm -f "$work/shift.vvp"
    timeout "$build_seconds" iverilog -g2012 -s scan_shift_tb -I"$work" -o "$work/shift.vvp" \
      "${sources[@]}" > "$work/icarus_build.log" 2>&1 || exit 3
  fi
  timeout "$run_seconds" vvp -n "$work/shift.vvp" +lengths="$work/lengths.txt" > "$work/shift_icarus.log" 2>&1
) &
icarus=$!
trap 'kill $(pgrep -P $icarus) $icarus 2> /dev/null' EXIT

# Icarus takes one of the threads.
binary=$work/obj/Vscan_shift_tb
jobs=$((threads > 1 ? threads - 1 : 1))
if stale "$binary"; then
  echo "building the simulation models in $work"
  rm -rf "$work/obj"
  timeout "$build_seconds" verilator --binary --timing --top-module scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
    --x-assign unique --x-initial unique --output-split 20000 \
    -j "$jobs" --build-jobs "$jobs" -Mdir "$work/obj" -I"$work" "${sources[@]}" \
    > "$work/build.log" 2>&1 || unusable "the Verilator model did not build, see $work/build.log"
fi

# Two Verilator runs from different random start states stand in for X there.
judge() {
  local name=$1 status=$2 log=$3
  grep -E "^(PASS|FAIL)" "$log" | sed "s/^/$name: /"
  if [ "$status" -eq 0 ] && grep -q "^PASS scan shift" "$log"; then
    return
  fi
  if grep -q "^FAIL chain" "$log"; then
    failed=1
  else
    unusable "the $name simulation ended with status $status, see $log"
  fi
}

for seed in 1 2; do
  log=$work/shift_seed$seed.log
  timeout "$run_seconds" "$binary" +lengths="$work/lengths.txt" +verilator+seed+$seed \
    +verilator+rand+reset+2 > "$log" 2>&1
  judge "verilator seed $seed" $? "$log"
done

wait $icarus
status=$?
[ $status -ne 3 ] || unusable "Icarus could not compile the netlist, see $work/icarus_build.log"
judge "icarus" $status "$work/shift_icarus.log"

if [ $failed -ne 0 ]; then
  echo "FAIL scan shift: $netlist does not shift as $chains lists"
  exit 1
fi
grep "^chain " "$work/shift_icarus.log"
echo "PASS scan shift: 16 chains of $chains through $netlist, in Icarus and from two start states in Verilator"

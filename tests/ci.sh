#!/bin/bash
# The landing checks: the testbench, coverage and mutants on the RTL, the COUNTS wrap run, the
# benches of the patched RTL of releases 1.1 and 1.6, the bench, coverage and mutants of release
# 1.8's, the pin reset check of 1.8's RTL, the proof that a coefficient-window request never
# waits on the pulse schedule, the lock and design checks of every other
# configuration, the flow of 1.0 and of the grade through global placement with their checks and
# equivalence proofs, their early sign-off runs on the placed designs, the compare check of
# mutant 27, and the checks that must fail on their known bad inputs.
# Ends with one line of totals.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
threads=${CI_THREADS:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run passes when it ends on PARTIAL or OPEN with exit 0; FAIL and ERROR exit non-zero.
signoff_step() {
  signoff run signoff/mhd.toml -j "$threads" "$@"
}

# Release 1.1: the patched copy of the RTL, then its lock, design and bench checks
eco1_bench_step() {
  make eco1-rtl && signoff run signoff/mhd_eco1.toml -j "$threads" --only lock,design,bench --out build/ci/signoff_eco1_bench
}

# Release 1.2 keeps 1.1's function: the lock and design checks of its configuration
eco2_design_step() {
  make eco1-rtl && signoff run signoff/mhd_eco2.toml -j "$threads" --only lock,design --out build/ci/signoff_eco2_design
}

# Release 1.3 keeps it too, on the kit's library: the same checks of its configuration
eco3_design_step() {
  make eco1-rtl && signoff run signoff/mhd_eco3.toml -j "$threads" --only lock,design --out build/ci/signoff_eco3_design
}

# The 130 MHz grade: the same checks of its configuration with its bench at 7.69 ns, its flow through global placement with
# the checks and equivalence proof, and its early sign-off run
g130_design_step() {
  make eco1-rtl && signoff run signoff/mhd_g130.toml -j "$threads" --only lock,design,bench --out build/ci/signoff_g130_design
}

# Release 1.6: the patched copy of the RTL, then lock, design and bench of both grades' configurations
# (coverage and mutants run on 1.8's copy, below)
eco4_bench_step() {
  make eco4-rtl && signoff run signoff/mhd_eco4.toml -j "$threads" --only lock,design,bench --out build/ci/signoff_eco4_bench
}

g130eco1_bench_step() {
  make eco4-rtl && signoff run signoff/mhd_g130_eco1.toml -j "$threads" --only lock,design,bench --out build/ci/signoff_g130eco1_bench
}

# Release 1.7 keeps 1.6's function: lock and design of its four configurations, the two bases
# with spares and the two metal-only ECOs
release17_design_step() {
  make eco4-rtl || return 1
  for config in mhd_spares mhd_g130_spares mhd_metal mhd_g130_metal; do
    signoff run signoff/$config.toml -j "$threads" --only lock,design --out build/ci/signoff_${config}_design || return 1
  done
}

# Release 1.8: the patched copy of the RTL, then lock, design, bench, coverage and mutants of the
# 117.5 MHz configuration, lock, design and bench of the grade's at 7.69 ns, and the check that
# no register at a coefficient memory's pins or at t_data has the asynchronous core reset
eco5_bench_step() {
  make eco5-rtl && signoff run signoff/mhd_eco5.toml -j "$threads" --only lock,design,bench,coverage,mutants --out build/ci/signoff_eco5_bench
}

g130eco5_bench_step() {
  make eco5-rtl && signoff run signoff/mhd_g130_eco5.toml -j "$threads" --only lock,design,bench --out build/ci/signoff_g130eco5_bench
}

g130_early_step() {
  signoff run signoff/mhd_g130.toml -j "$threads" --early build/flow/g130/placed.def --out build/ci/signoff_g130_early
}

step bench signoff_step --only lock,design,bench,coverage,mutants --out build/ci/signoff_bench
step eco1_bench eco1_bench_step
step eco4_bench eco4_bench_step
step g130eco1_bench g130eco1_bench_step
step release17_design release17_design_step
step eco5_bench eco5_bench_step
step g130eco5_bench g130eco5_bench_step
step pin_resets make pin-resets-rtl
step pin_resets_bad_input make pin-resets-rtl-fails
step window_wait make window-wait-proof
step window_wait_bad_input make window-wait-proof-fails
step sweep_start_16 make sweep-start-1.6 THREADS="$threads"
step drops_range_16 make drops-range-1.6 THREADS="$threads"
step eco2_design eco2_design_step
step eco3_design eco3_design_step
step lib_compare_bad_input make lib-compare-fails
step flow make ci-flow THREADS="$threads"
step early signoff_step --early build/flow/placed.def --out build/ci/signoff_early
step g130_design g130_design_step
step g130_constraints make g130-constraints
step g130_constraints_bad_input make g130-constraints-fails
step g130_flow make ci-flow-g130 THREADS="$threads"
step g130_early g130_early_step
step compare_lef_bad_input make compare-lef-fails
step floorplan_bad_input make check-floorplan-fails
step own_checks_bad_inputs make own-checks-fail
step isolation_bad_rtl make isolation-fails THREADS="$threads"
step counts make counts THREADS="$threads"
step counts_bad_input make counts-fails THREADS="$threads"
step spacing_bad_input make spacing-fails THREADS="$threads"
step resets_bad_input make resets-fails THREADS="$threads"
step reads_bad_input make reads-fails THREADS="$threads"
step drops_bad_input make drops-fails THREADS="$threads"
step shadow_bad_input make shadow-fails THREADS="$threads"
step drops_late_bad_input make drops-late-fails THREADS="$threads"
step sweep_bad_input make sweep-fails THREADS="$threads"
step mutant22_bad_input make mutant22-proof-fails
step mutant27_compare make mutant27-check
step mutant27_bad_input make mutant27-check-fails

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]

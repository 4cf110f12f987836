#!/bin/bash
# ============================================================================
# four_state.sh   Four-state reset check in Icarus Verilog
# ============================================================================

set -u
cd "$(dirname "$0")/.."

fail() {
    echo "FAIL four_state: $*"
    exit 1
}

usage="usage: scripts/four_state.sh [--rtl DIR | --netlist FILE] [--bench FILE]"
rtl_dir=rtl
netlist=
bench=tests/four_state/curlew_cfe_reset_tb.v
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)     [ $# -ge 2 ] || fail "$usage"; rtl_dir=$2; shift 2 ;;
        --netlist) [ $# -ge 2 ] || fail "$usage"; netlist=$2; shift 2 ;;
        --bench)   [ $# -ge 2 ] || fail "$usage"; bench=$2; shift 2 ;;
        *)         fail "$usage" ;;
    esac
done

for tool in iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

work=build/four_state
mkdir -p $work
macro_models=(tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v)
for file in $bench "${macro_models[@]}"; do
    [ -f "$file" ] || fail "missing $file"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    name=$(basename "$netlist" .v)
    design=("$netlist")

    # The kit's cell models exist for RVT only. Other flavors get a renamed
    # copy here, which is never committed.
    kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    kit_files=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v "$kit"/empty.v)
    for file in "${kit_files[@]}"; do
        [ -f "$file" ] || fail "missing kit model $file"
    done
    cells=()
    for suffix in $(grep -oE '_ASAP7_75t_[A-Z]+\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//'); do
        if [ "$suffix" = R ]; then
            cells+=("${kit_files[@]}")
        else
            copy=$work/cells_$suffix.v
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" "${kit_files[@]}" > $copy
            cells+=($copy)
        fi
    done
    sources=("${macro_models[@]}" "${cells[@]}" "${design[@]}")
    label="netlist $netlist"
else
    [ -d "$rtl_dir" ] || fail "no RTL folder $rtl_dir"
    design=("$rtl_dir"/*.v)
    [ -f "${design[0]}" ] || fail "no RTL in $rtl_dir"
    name=rtl
    [ "$rtl_dir" = rtl ] || name=rtl_$(basename "$rtl_dir")
    sources=(tests/four_state/ICGx2_ASAP7_75t_L.v "${macro_models[@]}" "${design[@]}")
    label="RTL in $rtl_dir"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start=$(date +%s)
iverilog -g2005 -s curlew_cfe_reset_tb -o $work/$name.vvp $bench "${sources[@]}" \
    > $work/$name.build.log 2>&1 || fail "Icarus could not build the bench for $label (see $work/$name.build.log)"

timeout 900 vvp -n $work/$name.vvp > $work/$name.sim.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && fail "simulation of $label timed out (see $work/$name.sim.log)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# An unknown output is named ahead of any complaint of the bench that
# follows from it
unknown=$(grep -m1 '^FOUR-STATE FAIL: .* unknown at' $work/$name.sim.log)
other=$(grep -m1 '^FOUR-STATE FAIL' $work/$name.sim.log)
pass=$(grep -m1 '^FOUR-STATE PASS' $work/$name.sim.log)
count=$(grep -c '^FOUR-STATE FAIL: .* unknown at' $work/$name.sim.log)

if [ -n "$unknown" ]; then
    fail "${unknown#FOUR-STATE FAIL: } ($count of 5 outputs unknown) in $label (${seconds} s, see $work/$name.sim.log)"
elif [ -n "$other" ]; then
    fail "${other#FOUR-STATE FAIL: } in $label (${seconds} s, see $work/$name.sim.log)"
elif [ -z "$pass" ] || [ $status -ne 0 ]; then
    fail "simulation of $label ended without a verdict (see $work/$name.sim.log)"
fi
echo "PASS four_state: no unknown control output in $label, ${pass#FOUR-STATE PASS: } (${seconds} s)"

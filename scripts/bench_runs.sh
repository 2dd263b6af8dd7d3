# Build and verdict of a bench run with Verilator, sourced by the bench scripts. The caller
# defines fail and sets the names used here.

# build_bench TAG TOP OUT ARGS...: the bench TOP built into OUT/obj from ARGS (sources and
# options); prints the time and sets bench to the binary.
build_bench() {
    local tag=$1 top=$2 out=$3
    shift 3
    local start=$SECONDS
    verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal \
        --top-module "$top" --Mdir "$out/obj" -o "$top" "$@" >"$out/build.log" 2>&1 || {
        tail -n 20 "$out/build.log"
        fail "the bench $top does not build; see $out/build.log"
    }
    bench=$out/obj/$top
    [ -x "$bench" ] || fail "the build left no $bench"
    echo "$tag: built in $((SECONDS - start)) s"
}

# run_verdict LOG STATUS LIMIT: why the run failed, or nothing when it passed. Verilator's own
# lines after $finish are left out of the last line.
run_verdict() {
    local log=$1 status=$2 limit=$3 last
    last=$(grep -v -E '^\s*$|^- (Verilator|S i m u l a t i o n|.*: Verilog \$finish)' "$log" | tail -n 1 || true)
    if [ "$status" -eq 124 ]; then
        echo "no verdict within $limit s"
    elif grep -q "BENCH FAIL" "$log"; then
        grep -m 1 "BENCH FAIL" "$log"
    elif grep -q -E '%(Error|Fatal)|Assertion failed' "$log"; then
        echo "$(grep -c -E '%(Error|Fatal)|Assertion failed' "$log") errors, the first $(grep -m 1 -E '%(Error|Fatal)|Assertion failed' "$log")"
    elif [ "$status" -ne 0 ]; then
        echo "the bench exited with $status"
    elif [ "$last" != "BENCH PASS" ]; then
        echo "the last line is '$last', not BENCH PASS"
    fi
}

# check_tools: the tools that the build and the runs need
check_tools() {
    local tool
    for tool in verilator python3 timeout make g++; do
        command -v "$tool" >/dev/null || fail "$tool is not installed"
    done
}

# read_sources LIST: period, sources and models from a list of 'period P' and 'file F' lines,
# each file checked
read_sources() {
    local list=$1 file
    period=$(sed -n 's/^period //p' "$list")
    mapfile -t sources < <(sed -n 's/^file //p' "$list")
    [ -n "$period" ] || fail "designs/llr_top.json gives no period for its first clock"
    models=(tb/models/*.sv)
    for file in "${sources[@]}" "${models[@]}"; do
        [ -f "$file" ] || fail "$file does not exist"
    done
}

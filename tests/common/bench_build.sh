# Sign-off bench settings and its Verilator build, shared by the benches that rebuild it
# (tests/skew_depth, tests/crossing_injection), in POSIX sh. Source it with . from the repository root.

# A Python expression over design.json, as d
bench_design() {
  python3 -c "import json, sys; d = json.load(open('design.json')); print($1)"
}

# The bench's files, timescale, clock period and top
bench_files=$(bench_design '" ".join(d["files"] + d["bench"]["files"])')
bench_rtl_files=$(bench_design '" ".join(d["files"])')
bench_timescale=$(bench_design 'd["bench"]["timescale"]')
bench_period=$(bench_design 'd["clocks"][0]["period_ns"]')
bench_top=$(bench_design 'd["bench"]["top"]')

# bench_build DIR THREADS RTL_DIR FILE... [-D... flags among them]
# Builds DIR/obj/bench as the sign-off bench is built, with the kit's SRAM models and the small
# models of the kit cells. The bench's run procedure is one very large function, which the C++
# compiler takes over half an hour to optimize, so the build is not optimized. The log is
# DIR/build.log.
bench_build() {
  local dir=$1 threads=$2 rtl=$3
  shift 3
  local kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  verilator --cc --main --exe --timing --timescale "$bench_timescale" -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --output-groups "$threads" --output-split-cfuncs 1000 \
    --Mdir "$dir/obj" --top-module "$bench_top" -o bench -Itb -I"$rtl" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/skew_depth/kit_cells.sv "$@" > "$dir/build.log" 2>&1 &&
  make -C "$dir/obj" -f "V$bench_top.mk" -j "$threads" OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
    >> "$dir/build.log" 2>&1
}

# bench_build_copy DIR THREADS RTL_DIR FILE...
# As bench_build, from a copy of the RTL in RTL_DIR: the design's files are taken there by name, and one
# that the copy lacks (a file newer than the copied release) is left out. The bench's files and FILE...
# follow.
bench_build_copy() {
  local dir=$1 threads=$2 rtl=$3 files=
  shift 3
  for file in $bench_rtl_files; do
    [ -f "$rtl/$(basename "$file")" ] && files="$files $rtl/$(basename "$file")"
  done
  bench_build "$dir" "$threads" "$rtl" $files $(bench_design '" ".join(d["bench"]["files"])') "$@"
}

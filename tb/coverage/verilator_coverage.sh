#!/bin/sh
# Verilator with line coverage for testbenches whose own main never writes the coverage file.
# We verilate without --build, make the model's symbol table write the counts to
# $COVERAGE_DIR/<pid>_<n>.dat while they still exist (the table is freed with the model), then build.
set -eu
verilator=${COVERAGE_VERILATOR_TOOL:-verilator}

build=0
mdir=obj_dir
top=
jobs=
previous=
args=
for arg in "$@"; do
  case "$previous" in
    -Mdir|--Mdir) mdir=$arg ;;
    --top-module|--top) top=$arg ;;
    -j) jobs=$arg ;;
  esac
  previous=$arg
  if [ "$arg" = "--build" ]; then
    build=1
  else
    args="$args $(printf '%s' "$arg" | sed "s/'/'\\\\''/g; s/^/'/; s/\$/'/")"
  fi
done

eval "set -- $args"
"$verilator" --coverage-line "$@"
[ "$build" = 1 ] || exit 0

# --binary models write their own file at the end of the generated main
syms="$mdir/V${top}__Syms__Slow.cpp"
test -n "$top" && test -f "$syms"
sed -i "1a #include <cstdlib>\n#include <string>\n#include <unistd.h>\n#include \"verilated_cov.h\"" "$syms"
sed -i "s|^V${top}__Syms::~V${top}__Syms() {|&\n    static int written = 0;\n    if (const char* folder = std::getenv(\"COVERAGE_DIR\")) _vm_contextp__->coveragep()->write((std::string(folder) + \"/\" + std::to_string(getpid()) + \"_\" + std::to_string(written++) + \".dat\").c_str());|" "$syms"
grep -q COVERAGE_DIR "$syms"
make -C "$mdir" -f "V${top}.mk" ${jobs:+-j $jobs}

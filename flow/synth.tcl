# Whole-image synthesis for the LFE5U-85F
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v
yosys read_slang -v $cells --top das_top {*}$::env(SOURCES)
yosys hierarchy -check -top das_top
yosys synth_ecp5 -top das_top -nowidelut -json $::env(OUT)/das_top.json
yosys tee -o $::env(OUT)/stat.txt stat
yosys tee -q -o $::env(OUT)/stat.json stat -json

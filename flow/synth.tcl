yosys -import

set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set files $::env(SYNTH_FILES)

# READ
# The project's CCU2C model is a black box here, for the hand-built carry cells.
yosys read_slang -v [exec yosys-config --datdir]/ecp5/cells_bb.v -v sim/ecp5/CCU2C.v {*}$files --top $top

# SYNTHESIZE
synth_ecp5 -top $top -nowidelut -abc9
yosys tee -o $out/stat.txt stat
yosys tee -o $out/check.txt check -assert
write_json $out/$top.json
write_verilog -noattr $out/$top.v

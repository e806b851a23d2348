yosys -import

set out $::env(LANE_OOC_OUT)
set files $::env(LANE_OOC_FILES)
set options $::env(LANE_OOC_SYNTH)

# READ
yosys read_slang {*}$files --top lane_unit

# SYNTHESIZE
yosys synth_ecp5 -top lane_unit {*}$options
yosys tee -o $out/stat.txt stat
write_json $out/lane_unit.json

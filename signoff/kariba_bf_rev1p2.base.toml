include = "signoff/kariba_bf.common.toml"
design = "build/rev1p2/design.json"

[vars]
results = "build/kariba_bf_rev1p2/results/ihp-sg13g2/kariba_bf/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

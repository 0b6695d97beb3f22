include = ["signoff/bottrop_clu.limits.toml", "signoff/bottrop_clu.common.toml"]

[files]
synth = "build/synth/results/asap7/bottrop_clu/base/1_2_yosys.v"
odb = "build/final/bottrop_clu.odb"
gds = "build/final/bottrop_clu.gds"

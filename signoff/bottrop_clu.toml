include = ["signoff/bottrop_clu.limits.toml", "signoff/bottrop_clu.common.toml"]

[files]
synth = "build/synth/results/asap7/bottrop_clu/base/1_2_yosys.v"
odb = "build/final/bottrop_clu.odb"
gds = "build/final/bottrop_clu.gds"

# Power and area recovery of release 1.1
[[goal]]
figure = "cell_area_um2"
max = 10400

# logic power at the workload's activity, recorded; its target of 23.1 mW is checked by
# scripts/check_logic_power.py
[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"

include = ["signoff/bottrop_clu.limits.toml", "signoff/bottrop_clu.common.toml"]

# The kit update changes no function, so the frozen synthesis netlist stays the reference.
[files]
synth = "build/synth/results/asap7/bottrop_clu/base/1_2_yosys.v"
odb = "build/eco/final/bottrop_clu.odb"
gds = "build/eco/final/bottrop_clu.gds"

# Against the frozen layout
[frozen]
start = "build/final/bottrop_clu.odb"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "the kit update is taken on the frozen layout: its function, ports, pin shapes, outline and the place of every cell stay, and only sizes, threshold flavours and added buffers change"

# Corners of the updated kit
# eco/kit_update.py writes the Liberty with the banned cells marked dont_use, and the extraction
# rules with the raised capacitance on M1 to M7.
[[corner]]
name = "SS"
role = "slow"
rc = "max"
lib = ["build/kit_update/lib/asap7sc7p5t_*_SS_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rc = "nom"
lib = ["build/kit_update/lib/asap7sc7p5t_*_TT_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rc = "min"
lib = ["build/kit_update/lib/asap7sc7p5t_*_FF_*.lib"]
rcx = "build/kit_update/rcx_patterns.rules"

# Logic power, recorded beside the frozen block's
[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"

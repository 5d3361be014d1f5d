# ---------------------------------------------------------------------------
# selenga_cfe_fix1.toml
# Sign-off configuration of release 1.4, RTL repair
# ---------------------------------------------------------------------------

include = ["signoff/selenga_cfe_power1.limits.toml", "signoff/selenga_cfe_block.toml", "signoff/selenga_cfe_sources.toml"]
design  = "designs/selenga_cfe_fix1.json"

[vars]
results = "build/selenga_cfe_fix1"
base    = "build/selenga_cfe_fix1_base"
release = "build/selenga_cfe_power1"

[files]
synth = "$base/1_synth.v"
odb   = "$results/7_final.odb"
gds   = "$results/7_final.gds"

# ---------------------------------------------------------------------------
# Frozen interface
# ---------------------------------------------------------------------------

# The repaired RTL is laid out anew by the flow of release 1.2, so cells,
# placement and wiring change, while the ports, pins and outline stay
[frozen]
start  = "$release/7_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 repairs the record clear of the vote and the holding register read-back, and keeps the interface, pins and outline of 1.2"

# ---------------------------------------------------------------------------
# Power targets
# ---------------------------------------------------------------------------

# The targets of release 1.2 on the same workload
[[goal]]
figure = "clock_power_mw"
max = 9.6

[[goal]]
figure = "power_mw"
max = 56.0

# ---------------------------------------------------------------------------
# selenga_cfe_pair.toml
# Sign-off configuration of the two abutted macros
# ---------------------------------------------------------------------------

include = "signoff/selenga_cfe_pair.limits.toml"
design  = "$pair_design"
name    = "selenga_cfe_pair-$release"

# Release 1.2 by default. Another release gives its name, pair, views and
# block run by -D (make signoff-1.1), so that runs/signoff.csv keeps one row
# set for each pair.
[vars]
release      = "1.2"
pair_design  = "designs/selenga_cfe_pair.json"
results      = "build/selenga_cfe_pair"
block_views  = "build/selenga_cfe_views"
block_report = "build/signoff/selenga_cfe_power1/report.json"

[files]
synth = "$results/1_synth.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Views of the block's release and the block's own sign-off run, which the
# levels check reads
[[macro]]
name   = "selenga_cfe"
lef    = "$block_views/selenga_cfe.lef"
gds    = "$block_views/selenga_cfe.gds"
report = "$block_report"

[macro.lib]
slow    = "$block_views/selenga_cfe_slow_1p08V_125C.lib"
typical = "$block_views/selenga_cfe_typ_1p20V_25C.lib"
fast    = "$block_views/selenga_cfe_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/selenga_cfe_pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/selenga_cfe_pair_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["west_scan_in*", "west_scan_out*", "east_scan_in*", "east_scan_out*"]
stage  = "layout"
reason = "the chains are stitched in each block's layout; the block's RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_cf_n"]
to     = ["u_west.rst_cf_n", "u_east.rst_cf_n"]
reason = "the core reset enters each block through its port buffer alone, and each block releases it through its own synchronizers, which the block's sign-off proves as a reset crossing"

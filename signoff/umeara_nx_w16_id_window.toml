# Umeara-NX sign-off of the derivative's release 1.1, the replication window in ID
# A metal-only change on the routed database of release 1.0, with the patched RTL and bench
# in a copy of the checkout. Run with -D layout=build/w16/eco/id_window -D release=build/w16/pnr,
# as make w16-signoff does.
include = ["signoff/umeara_nx_w16.limits.toml", "signoff/umeara_nx_common.toml", "signoff/umeara_nx_eco_common.toml"]
name = "umeara_nx_w16-id_window"
design = "$change/design.json"

# Change's copy and layout
[vars]
change = "build/w16/change/id_window"
layout = "build/w16/eco/id_window"

[files]
synth = "$change/build/synth/umeara_nx_w16.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Keep release 1.0's cells: spare cells are only reconnected
[[goal]]
figure = "cell_area_um2"
min = 8675.05
max = 8675.07

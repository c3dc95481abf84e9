# Umeara-NX sign-off of the compact-outline derivative
# The top and the design description are those of umeara_nx; the outline is the level's.
include = ["signoff/umeara_nx_compact.limits.toml", "signoff/umeara_nx_common.toml"]
design = "design.json"

# Routed layout, the release unless -D layout names another folder
[vars]
layout = "build/compact/pnr"

[files]
synth = "build/compact/synth/umeara_nx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

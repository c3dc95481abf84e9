# Umeara-NX sign-off
include = ["signoff/umeara_nx.limits.toml", "signoff/umeara_nx_common.toml"]
design = "design.json"

# Routed layout, the release unless -D layout names another folder
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/umeara_nx.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

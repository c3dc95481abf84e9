# Umeara-NX sign-off of the window-16 derivative
include = ["signoff/umeara_nx_w16.limits.toml", "signoff/umeara_nx_common.toml"]
design = "designs/umeara_nx_w16.json"

# Routed layout, the release unless -D layout names another folder
[vars]
layout = "build/w16/pnr"

[files]
synth = "build/w16/synth/umeara_nx_w16.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

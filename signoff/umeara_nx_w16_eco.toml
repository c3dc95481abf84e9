# Umeara-NX sign-off of a metal-only change on the window-16 derivative
# Run with -D layout=build/w16/eco/NAME -D release=build/w16/pnr, as make w16-eco-rehearsal does.
include = ["signoff/umeara_nx_w16.toml", "signoff/umeara_nx_eco_common.toml"]
name = "umeara_nx_w16-eco"

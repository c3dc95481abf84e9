# Umeara-NX sign-off of a metal-only change
# Run with -D layout=build/eco/NAME, as make eco-rehearsal does. Without it the
# included configuration judges the release against itself.
include = ["signoff/umeara_nx.toml", "signoff/umeara_nx_eco_common.toml"]
name = "umeara_nx-eco"

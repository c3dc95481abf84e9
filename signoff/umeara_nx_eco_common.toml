# Umeara-NX sign-off of a metal-only change, shared by both levels
# Run with -D layout=<change> -D release=<released layout>, as the make targets do.

# Released layout that the change starts from
[vars]
release = "build/pnr"

# Keep the base layers, ports, pins and outline of the release
# Wiring is not held: the new vias on the spare cells' pins touch M1, and the router
# may reroute neighbours of the touched nets.
[frozen]
start = "$release/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only change only reconnects spare cells, so the cells and fill of the release stay as they are"

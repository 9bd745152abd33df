# Sign-off of a metal-only change: run with -D flow=build/eco
include = "signoff/itp.toml"
name = "itp-eco"

# The start is release 1.3's final database, rebuilt from the release commit
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a change in the metal layers alone, on spare cells; M8 and M9 carry the grid"

# The metal-only trial (make eco-trial) at the 1.0 GHz grade: the trial
# change built from spares on the release's final database. Its RTL is the
# patched copy in build/eco-trial, named by a design file that make writes
# there. It has no committed views, so it lists none.
include = ["signoff/itp.limits.toml", "signoff/itp.common.toml"]
design = "build/eco-trial/design.json"

[vars]
database = "final"
flow = "build/eco-trial/eco"
base = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/$database.odb"
gds = "$flow/final.gds"

# The change touches the metal layers alone, on spare cells of the release's
# base layers in $base
[frozen]
start = "$base/final.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "a change in the metal layers alone, on spare cells of the release's base layers; M8 and M9 carry the grid"

# The SDCs take the core clock's period from ITP_CLK_PERIOD (ps)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { ITP_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { ITP_CLK_PERIOD = "1000" }

# The grade: the core clock's period in func is held at 1.000 ns
[[goal]]
figure = "period_ns"
max = 1.0

# Power on the workload with clk at the grade's period. The bench takes
# the first period_ns that it is given, ahead of design.json's 1.176 ns.
[power]
workload = "test=workload +period_ns=1.0"

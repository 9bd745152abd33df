# The 1.0 GHz speed grade's sign-off: the core clock at 1.000 ns in func, on
# the same final database as the specification's sign-off (signoff/itp.toml).
# Every other figure is the specification's: uncertainty, derates, port
# budgets in ns, pclk and the shift clock at 100 MHz, both modes at every
# corner.
include = ["signoff/itp.limits.toml", "signoff/itp.common.toml"]
design = "design.json"

[vars]
database = "final"
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/$database.odb"
gds = "$flow/final.gds"

# The SDCs take the core clock's period from ITP_CLK_PERIOD (ps). In shift
# mode it bounds the resets and the crossings.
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

# The workload runs the core clock at the grade's period. The bench reads the
# first +period_ns it is given, ahead of the one that sign-off adds last.
[power]
workload = "test=workload +period_ns=1.0"

# Committed views and flow defaults, rebuilt by every sign-off run of the
# release: one set of timing models, and stand-alone SDCs at both periods
[[rebuilt]]
committed = "views/*.lib"
built = "$flow/views/*.lib"

[[rebuilt]]
committed = "views/*.lef"
built = "$flow/views/*.lef"

[[rebuilt]]
committed = "views/itp_func_*.sdc"
built = "$flow/views/itp_func_*.sdc"

[[rebuilt]]
committed = "views/itp_shift_*.sdc"
built = "$flow/views/itp_shift_*.sdc"

[[rebuilt]]
committed = "views/itp_1ghz_*.sdc"
built = "$flow/views/itp_1ghz_*.sdc"

[[rebuilt]]
committed = "flow/defaults/*"
built = "build/defaults/*"

# The specification's sign-off: the core clock at 1.176 ns (850 MHz). The
# layout is built at the 1.0 GHz grade, whose own sign-off on the same final
# database is signoff/itp_1ghz.toml.
include = ["signoff/itp.limits.toml", "signoff/itp.common.toml"]
design = "design.json"

[vars]
database = "final"
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/$database.odb"
gds = "$flow/final.gds"

# The SDCs take the core clock's period from ITP_CLK_PERIOD (ps)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { ITP_CLK_PERIOD = "1176" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { ITP_CLK_PERIOD = "1176" }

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

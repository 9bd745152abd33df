# Port comparison against release 1.3.1

Release 1.4 restructures the RTL of `itp` for timing, and every port must still behave cycle for cycle as in release 1.3.1 (commit 439f723). This comparison runs the bench on both and compares every port of `itp` at every rising edge of clk and pclk.

## Running it

```
make check-port-cycles
```

The script extracts release 1.3.1's RTL with `git show`, using the file list of design.json at that commit, into build/port_cycles/release. It never copies that RTL into the repository. The RTL under test is rtl/ (another folder can be given with `--rtl`). The bench is the locked one of design.json, unchanged on both sides.

Both benches are built by Verilator (`--binary --timing`) as the sign-off builds them, with two additions:

| File | Purpose |
|---|---|
| port_recorder.sv | recorder bound into `itp` with `bind`, one input for each port of `itp` |
| clock_gate_cell.v | model of the kit's clock-gate cell, a latch and an AND gate |

Every run of design.json is then run on both benches, with +period_ns=1.176 last as in the sign-off, four at a time by default (`ITP_PORT_THREADS`). A run passes when both benches end with BENCH PASS and the two records are equal. The check fails when any run fails, when a record is missing or cut short, and when the ports of `itp` and the recorder's inputs differ on either side.

## Records and the report

At each rising edge the recorder writes every port whose value differs from the one at the last edge of the same clock, so the first edge of each clock lists all ports. A line holds the time in ns, the clock, its edge count, the port and the value in hex. Each edge samples the values settled before it. The record ends with a line giving the final time and both edge counts.

For a run that differs, the script prints the run, the port, the time, the edge and both values of the first difference. build/port_cycles/report.txt contains a table of every run, and a table of the ports that differ up to the first input that differs. Beyond that point the bench is reacting to different outputs, so later differences are consequences. Records are kept only for runs that differ (`--keep` keeps all).

No port is masked. Outputs that the specification leaves undefined while their valid is low are compared like any other.

## Planted delay

`make check-port-cycles-case` copies rtl/ into build/port_cycles_case, applies tests/cases/port_cycles_delayed/delay.patch, which delays apb_pslverr by one cycle of pclk, and runs the comparison on the copy. It passes only when the comparison fails and every run names apb_pslverr as its first difference.

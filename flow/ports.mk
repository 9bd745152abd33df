# ITP port comparison against release 1.3.1

ITP_PORT_THREADS ?= 4

.PHONY: check-port-cycles check-port-cycles-case

# Every bench run on release 1.3.1 (439f723), on release 1.3.1 with the
# reserved-bit check and on rtl/, port by port at every rising edge of clk and pclk
check-port-cycles:
	cd $(ITP_ROOT) && python3 tests/port_cycles/run.py --threads $(ITP_PORT_THREADS) --work $(ITP_ROOT)/build/port_cycles

# The comparison must fail on an output delayed by a cycle, and in the walks
# runs only on RTL without the reserved-bit check
check-port-cycles-case:
	cd $(ITP_ROOT) && ITP_PORT_THREADS=$(ITP_PORT_THREADS) sh tests/cases/port_cycles_delayed/run.sh $(ITP_ROOT)/build/port_cycles_case
	cd $(ITP_ROOT) && ITP_PORT_THREADS=$(ITP_PORT_THREADS) sh tests/cases/port_cycles_unmended/run.sh $(ITP_ROOT)/build/port_cycles_unmended

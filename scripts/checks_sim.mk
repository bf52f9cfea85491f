CHECKS_SIM := $(FLOW_BUILD)/checks-sim
PORT_NETLIST ?= $(FLOW_BUILD)/signoff/cng_port/layout/final.v
TOP_NETLIST ?= $(FLOW_BUILD)/signoff/cng_top/layout/final.v
SCAN_FLUSH := $(FLOW_PROJECT)/scripts/scan_flush.py

# scan shift through every chain of both levels
scan-flush:
	$(SCAN_FLUSH) --out $(CHECKS_SIM)/scan_flush/cng_port cng_port $(PORT_NETLIST)
	$(SCAN_FLUSH) --out $(CHECKS_SIM)/scan_flush/cng_top cng_top $(TOP_NETLIST) $(PORT_NETLIST)

# One scan flop with its scan enable tied low must stop its own chain, and
# only that one, from flushing.
SCAN_FLUSH_CASE := $(FLOW_PROJECT)/tests/cases/scan_flush/scan_enable_low.sed
scan-flush-test:
	@dir=$(CHECKS_SIM)/scan_flush_test; mkdir -p $$dir; \
	sed -f $(SCAN_FLUSH_CASE) $(PORT_NETLIST) > $$dir/cng_port.v; \
	if cmp -s $(PORT_NETLIST) $$dir/cng_port.v; then echo "scan-flush-test: the damage was not applied"; exit 1; fi; \
	$(SCAN_FLUSH) --out $$dir cng_port $$dir/cng_port.v > $$dir/result.txt; status=$$?; cat $$dir/result.txt; \
	if [ $$status -ne 1 ]; then echo "scan-flush-test: exit status $$status, not 1"; exit 1; fi; \
	if [ "$$(grep -c 'traced length [0-9]*, scan_out follows scan_in never: FAIL' $$dir/result.txt)" != 1 ] \
	    || [ "$$(grep -c ': PASS$$' $$dir/result.txt)" != 3 ]; then \
	  echo "scan-flush-test: not exactly one chain fails to flush"; exit 1; fi; \
	echo "scan-flush-test: the damaged chain fails and the others flush"

.PHONY: scan-flush scan-flush-test

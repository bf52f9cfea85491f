CHECKS_SIM := $(FLOW_BUILD)/checks-sim
CHECKS_LEVEL_SUFFIX := $(if $(filter 1,$(ECO)),_eco)
PORT_NETLIST ?= $(FLOW_BUILD)/signoff/cng_port$(CHECKS_LEVEL_SUFFIX)/layout/final.v
TOP_NETLIST ?= $(FLOW_BUILD)/signoff/cng_top$(CHECKS_LEVEL_SUFFIX)/layout/final.v
SCAN_FLUSH := $(FLOW_PROJECT)/scripts/scan_flush.py
FOUR_STATE := $(FLOW_PROJECT)/scripts/four_state.py

# scan shift through every chain of both levels
scan-flush: scan-flush-cng_port scan-flush-cng_top

scan-flush-cng_port:
	$(SCAN_FLUSH) --out $(CHECKS_SIM)/scan_flush/cng_port cng_port $(PORT_NETLIST)

scan-flush-cng_top:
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

# no unknown control output after the minimum resets
four-state:
	$(FOUR_STATE) --out $(CHECKS_SIM)/four_state

# Each damaged copy of the RTL must fail with an unknown value at the output
# named after it.
FOUR_STATE_CASES := fifo_count_reset:cng_fb_fifo.sv:" fb_valid" notify_clear:cng_pacing.sv:" u_port0.fb_valid"
four-state-test:
	@for case in $(FOUR_STATE_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; dir=$(CHECKS_SIM)/four_state_$$name; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(FLOW_PROJECT)/rtl $$dir/; \
	  sed -i -f $(FLOW_PROJECT)/tests/cases/four_state/$$name.sed $$dir/rtl/$$file; \
	  if cmp -s $(FLOW_PROJECT)/rtl/$$file $$dir/rtl/$$file; then echo "four-state-test: $$name was not applied"; exit 1; fi; \
	  { $(FOUR_STATE) --out $$dir/run --root $$dir > $$dir/result.txt; echo "exit $$?" >> $$dir/result.txt; } & \
	done; \
	wait; \
	for case in $(FOUR_STATE_CASES); do \
	  name=$${case%%:*}; expected=$${case##*:}; result=$(CHECKS_SIM)/four_state_$$name/result.txt; \
	  if ! grep -q "^exit 1$$" $$result; then echo "four-state-test: $$name did not fail the check"; tail -5 $$result; exit 1; fi; \
	  grep -q "^X: .*$$expected = " $$result || { echo "four-state-test: $$name failed for another reason"; head -20 $$result; exit 1; }; \
	  echo "four-state-test: $$name fails with$$expected unknown"; \
	done

.PHONY: scan-flush scan-flush-cng_port scan-flush-cng_top scan-flush-test four-state four-state-test

# Metal-only ECOs on the kit-updated databases. The patch in eco/ goes onto
# a copy of rtl/ and tb/, the patched RTL is synthesized as its level is,
# flow/meco_map.py maps the changed logic onto spares, and flow/meco.tcl
# applies the connections to a copy of the level's final database. Only the
# touched nets route again; no cell is placed, moved, resized or removed.
MECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MECO_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(MECO_LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib)) $(MECO_LIB_DIR)/fakeregfile_128x64.lib
cng_port_MECO_LIBS :=
cng_top_MECO_LIBS = $(cng_port_KIT_BUILD)/views/cng_port.slow.lib
# Scan ports and the chain pins of the partitions differ by the stitching
# alone, which the connections leave as they are.
MECO_IGNORE := --ignore 'port:scan_out.*' --ignore 'pin:.*/scan_in.*'

define meco_rules
$(1)_MECO_BUILD := $$(FLOW_BUILD)/$(1)_meco
$(1)_MECO_PATCH := $$(FLOW_PROJECT)/eco/$(1)_meco.patch
$(1)_MECO_SOURCE = $$(patsubst $$(FLOW_PROJECT)/%,%,$$($(1)_MECO_BUILD))/src
$(1)_MECO_ENV = BLOCK=$(1) BUILD=$$($(1)_MECO_BUILD) KIT=$$(KIT_DIR)

# patched copy, and the design JSON that names it
$$($(1)_MECO_BUILD)/src.stamp: flow-always
	$$(call stamp,$$($(1)_MECO_PATCH) $$(wildcard $$(FLOW_PROJECT)/rtl/* $$(FLOW_PROJECT)/tb/*) $$($(1)_DESIGN) $$(FLOW_PROJECT)/scripts/meco_design.py,)

$$($(1)_MECO_BUILD)/design.json: $$($(1)_MECO_BUILD)/src.stamp
	rm -rf $$($(1)_MECO_BUILD)/src
	mkdir -p $$($(1)_MECO_BUILD)/src
	cp -r $$(FLOW_PROJECT)/rtl $$(FLOW_PROJECT)/tb $$($(1)_MECO_BUILD)/src/
	cd $$($(1)_MECO_BUILD)/src && patch -p1 --no-backup-if-mismatch --batch < $$($(1)_MECO_PATCH)
	$$(FLOW_PYTHON) $$(FLOW_PROJECT)/scripts/meco_design.py $$($(1)_DESIGN) $$($(1)_MECO_SOURCE) $$@

$$($(1)_MECO_BUILD)/synth.stamp: flow-always
	$$(call stamp,$$($(1)_MECO_BUILD)/design.json $$(FLOW)/synth.tcl,$$($(1)_PARAMS) $$($(1)_BLACKBOXES) $$(CORE_PERIOD_PS))

# the patched RTL with the level's synthesis settings
$$($(1)_MECO_BUILD)/synth.v: $$($(1)_MECO_BUILD)/design.json $$($(1)_MECO_BUILD)/synth.stamp
	cd $$(FLOW_PROJECT) && BLOCK=$(1) OUT=$$($(1)_MECO_BUILD) CORE_PERIOD_PS=$$(CORE_PERIOD_PS) \
	  MACROS="$$($(1)_MACROS)" PARAMS="$$($(1)_PARAMS)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  FILES="$$(shell $$(FLOW_PYTHON) -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[1], name) for name in json.load(open(sys.argv[2]))["files"]))' $$(FLOW_PROJECT) $$($(1)_MECO_BUILD)/design.json)" \
	  yosys -c $$(FLOW)/synth.tcl > $$($(1)_MECO_BUILD)/synth.log 2>&1 || { tail -20 $$($(1)_MECO_BUILD)/synth.log; exit 1; }

# a copy of the kit-updated database, and the setup slack of its nets
$$($(1)_MECO_BUILD)/start.odb: $$($(1)_KIT_BUILD)/final.odb
	mkdir -p $$($(1)_MECO_BUILD)
	cp $$< $$@

$$($(1)_MECO_BUILD)/start.slack: $$($(1)_MECO_BUILD)/start.odb $$(KIT_FILES) $$(FLOW)/extract.tcl $$(FLOW)/meco_slack.tcl
	ODB=start.odb SPEF=start.spef $$($(1)_MECO_ENV) $$(OPENROAD_RUN) $$(FLOW)/extract.tcl > $$($(1)_MECO_BUILD)/start_extract.log 2>&1 || \
	  { tail -20 $$($(1)_MECO_BUILD)/start_extract.log; exit 1; }
	ODB=start.odb SPEF=start.spef OUT=$$@.new $$($(1)_MECO_ENV) $$(OPENROAD_RUN) $$(FLOW)/meco_slack.tcl > $$($(1)_MECO_BUILD)/slack.log 2>&1 || \
	  { tail -20 $$($(1)_MECO_BUILD)/slack.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

# changed logic onto named spares
$$($(1)_MECO_BUILD)/connections.txt: $$($(1)_MECO_BUILD)/synth.v $$($(1)_MECO_BUILD)/start.slack $$($(1)_KIT_BUILD)/final.def \
    $$(FLOW)/meco_map.py $$($(1)_MECO_LIBS)
	$$(FLOW_PYTHON) $$(FLOW)/meco_map.py --old $$($(1)_KIT_BUILD)/final.v --new $$($(1)_MECO_BUILD)/synth.v \
	  --def $$($(1)_KIT_BUILD)/final.def --slack $$($(1)_MECO_BUILD)/start.slack --top $(1) \
	  $$(addprefix --lib ,$$(MECO_LIBS) $$($(1)_MECO_LIBS)) --hold scan_en=0 $$(MECO_IGNORE) --out $$@.new \
	  > $$($(1)_MECO_BUILD)/map.log 2>&1 || { tail -20 $$($(1)_MECO_BUILD)/map.log; rm -f $$@.new; exit 1; }
	mv $$@.new $$@

# the connections on a copy of the kit-updated database, and the touched nets
# routed again; the routed result is extracted, timed against the start
# (flow/meco_check.tcl), and its slew, capacitance and banned cells read
# (flow/eco_check.tcl, whose setup and hold verdict stands on zero, not on
# the start), and a database that fails is kept as routed.failed.odb
$$($(1)_MECO_BUILD)/routed.odb: $$($(1)_MECO_BUILD)/connections.txt $$($(1)_MECO_BUILD)/start.odb $$(KIT_FILES) \
    $$(FLOW)/meco.tcl $$(FLOW)/meco_check.tcl $$(FLOW)/reroute.tcl $$(FLOW)/reroute.sh $$(FLOW)/extract.tcl $$(FLOW)/eco_check.tcl
	START=$$($(1)_MECO_BUILD)/start.odb CONNECTIONS=$$($(1)_MECO_BUILD)/connections.txt $$($(1)_MECO_ENV) \
	  $$(OPENROAD_RUN) $$(FLOW)/meco.tcl > $$($(1)_MECO_BUILD)/meco.log 2>&1 || { tail -20 $$($(1)_MECO_BUILD)/meco.log; exit 1; }
	ODB=meco_edit.odb STAGE=meco $$($(1)_MECO_ENV) $$(FLOW)/reroute.sh $$($(1)_MECO_BUILD)/meco_route.log || \
	  ODB=meco_edit.odb STAGE=meco $$($(1)_MECO_ENV) $$(FLOW)/reroute.sh $$($(1)_MECO_BUILD)/meco_route.log
	ODB=routed.odb SPEF=routed.spef $$($(1)_MECO_ENV) $$(OPENROAD_RUN) $$(FLOW)/extract.tcl > $$($(1)_MECO_BUILD)/extract.log 2>&1 || \
	  { tail -20 $$($(1)_MECO_BUILD)/extract.log; mv $$@ $$($(1)_MECO_BUILD)/routed.failed.odb; exit 1; }
	ODB=routed.odb SPEF=routed.spef $$($(1)_MECO_ENV) $$(OPENROAD_RUN) $$(FLOW)/meco_check.tcl > $$($(1)_MECO_BUILD)/check.log 2>&1 || \
	  { tail -20 $$($(1)_MECO_BUILD)/check.log; mv $$@ $$($(1)_MECO_BUILD)/routed.failed.odb; exit 1; }
	ODB=routed.odb SPEF=routed.spef STAGE=meco $$($(1)_MECO_ENV) $$(OPENROAD_RUN) $$(FLOW)/eco_check.tcl > $$($(1)_MECO_BUILD)/eco_check.log 2>&1 && \
	  awk '$$$$1 ~ /^(slew_violations|capacitance_violations|banned)$$$$/ { n++; if ($$$$2 != 0) bad = 1 } END { exit !(n == 3 && !bad) }' \
	    $$($(1)_MECO_BUILD)/meco.check || \
	  { tail -20 $$($(1)_MECO_BUILD)/eco_check.log; mv $$@ $$($(1)_MECO_BUILD)/routed.failed.odb; exit 1; }
	grep -h "^meco:\|^check:" $$($(1)_MECO_BUILD)/slack.log $$($(1)_MECO_BUILD)/check.log $$($(1)_MECO_BUILD)/eco_check.log

# The signed fill stays, so the routed database is the final one.
$$($(1)_MECO_BUILD)/final.odb $$($(1)_MECO_BUILD)/final.def &: $$($(1)_MECO_BUILD)/routed.odb $$(FLOW)/meco_write.tcl
	$$($(1)_MECO_ENV) $$(OPENROAD_RUN) $$(FLOW)/meco_write.tcl > $$($(1)_MECO_BUILD)/write.log 2>&1 || \
	  { tail -20 $$($(1)_MECO_BUILD)/write.log; exit 1; }
	ODB=$$($(1)_MECO_BUILD)/final.odb PNG=$$($(1)_MECO_BUILD)/final.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit $$(FLOW)/image.tcl \
	  > $$($(1)_MECO_BUILD)/image.log 2>&1

$$($(1)_MECO_BUILD)/final.gds: $$($(1)_MECO_BUILD)/final.def $$($(1)_KIT_GDS_IN) $$(FLOW)/gds.sh
	BLOCK=$(1) BUILD=$$($(1)_MECO_BUILD) $$(FLOW)/gds.sh $$($(1)_KIT_GDS_IN) > $$($(1)_MECO_BUILD)/gds.log 2>&1 || \
	  { tail -20 $$($(1)_MECO_BUILD)/gds.log; exit 1; }

$(1)-meco-map: $$($(1)_MECO_BUILD)/connections.txt
$(1)-meco-final: $$($(1)_MECO_BUILD)/final.odb $$($(1)_MECO_BUILD)/final.gds
.PHONY: $(1)-meco-map $(1)-meco-final
endef

$(eval $(call meco_rules,cng_port))
$(eval $(call meco_rules,cng_top))

# The trial at both levels, each signed in full into its own folder. It
# stays outside make signoff and CI.
MECO_TRIAL := $(FLOW_BUILD)/meco_trial
meco-trial: cng_port-meco-final cng_top-meco-final
	@status=0; \
	for level in cng_port cng_top; do \
	  signoff run signoff/$${level}_meco.toml --out $(MECO_TRIAL)/$${level}_meco -j $(THREADS) \
	    > $(MECO_TRIAL).$${level}.log 2>&1 || status=1; \
	  tail -1 $(MECO_TRIAL).$${level}.log; \
	done; \
	exit $$status

# Connection lists that name a missing spare, instance or port, a net that no
# spare drives, or one spare twice must stop the stage, each for its own
# reason, and the sound list passes. Only the connections are applied, on
# the partition's placed database, and nothing is routed.
MECO_CASES := $(FLOW_PROJECT)/tests/cases/meco
MECO_TEST := $(FLOW_BUILD)/meco_test
meco-test: $(cng_port_BUILD)/gplace.odb
	@mkdir -p $(MECO_TEST)
	@rm -f $(MECO_TEST)/*.log
	@ls $(MECO_CASES)/*.txt | xargs -P $(THREADS) -I {} sh -c 'START=$< CONNECTIONS={} ROUTE=0 BLOCK=cng_port BUILD=$(MECO_TEST) \
	  openroad -no_init -exit -threads 1 $(FLOW)/meco.tcl > $(MECO_TEST)/$$(basename {} .txt).log 2>&1; true'
	@for case in $(MECO_CASES)/*.txt; do \
	  name=$$(basename $$case .txt); log=$(MECO_TEST)/$$name.log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$expected" ]; then echo "meco-test: $$name names no expected result"; exit 1; fi; \
	  grep -qF "$$expected" $$log || { echo "meco-test: $$name did not end in '$$expected'"; tail -5 $$log; exit 1; }; \
	  echo "meco-test: $$name: $$expected"; \
	done

.PHONY: meco-trial meco-test

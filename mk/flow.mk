# Physical flow: ORFS synthesis, then our own OpenROAD stages for each level

FLOW_THREADS ?= 8
ORFS = make -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS)
# DFFHQx4 has no scan twin, and the platform's own list is replaced here, so it is repeated
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL
STAGE = FRD_THREADS=$(FLOW_THREADS) scripts/run_stage.sh
# The top's stages take most of a full build (detailed route twice, about two hours each on eight
# threads), so they run on twelve, beside the ECO revision's shard on three (15 cores). Each
# stage's stamp counts its thread count.
TOP_THREADS ?= 12
TOP_STAGE = FRD_THREADS=$(TOP_THREADS) scripts/run_stage.sh

SHARD = $(BUILD)/flow/frd_shard
TOP = $(BUILD)/flow/frd_top
SHARD_NETLIST = $(SHARD)/orfs/results/asap7/frd_shard/base/1_2_yosys.v
TOP_NETLIST = $(TOP)/orfs/results/asap7/frd_top/base/1_2_yosys.v
COMMON = flow/common.tcl

.PHONY: synth-shard floorplan-shard pdn-shard scan-shard global-place-shard place-shard views-shard
.PHONY: cts-shard route-shard eco-timing-shard finish-shard gds-shard shard
.PHONY: cts-top route-top eco-timing-top eco2-timing-top eco3-timing-top eco4-timing-top finish-top gds-top views-top top handoff
.PHONY: synth-top floorplan-top pdn-top scan-top global-place-top place-top
.PHONY: ci-flow ci-early ci-floorplan

# Shard
SYNTH = ORFS="$(ORFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" scripts/run_synth.sh

synth-shard:
	$(SYNTH) frd_shard synth

floorplan-shard: synth-shard
	FRD_NETLIST=$(SHARD_NETLIST) $(STAGE) frd_shard floorplan $(SHARD_NETLIST) $(COMMON) \
	    flow/frd_shard/floorplan.tcl constraints/frd_shard_func.sdc

pdn-shard: floorplan-shard
	$(STAGE) frd_shard pdn $(SHARD)/floorplan.stamp $(COMMON) flow/frd_shard/pdn.tcl

scan-shard: pdn-shard
	FRD_SCRIPT=flow/scan.tcl $(STAGE) frd_shard scan $(SHARD)/pdn.stamp $(COMMON) flow/scan.tcl

global-place-shard: scan-shard
	$(STAGE) frd_shard global_place $(SHARD)/scan.stamp $(COMMON) flow/scan_stitch.tcl flow/frd_shard/global_place.tcl

place-shard: global-place-shard
	$(STAGE) frd_shard place $(SHARD)/global_place.stamp $(COMMON) flow/frd_shard/place.tcl

cts-shard: place-shard
	FRD_SCRIPT=flow/cts.tcl $(STAGE) frd_shard cts $(SHARD)/place.stamp $(COMMON) flow/cts.tcl constraints/frd_shard_func.sdc

route-shard: cts-shard
	FRD_SCRIPT=flow/route.tcl $(STAGE) frd_shard route $(SHARD)/cts.stamp $(COMMON) flow/route.tcl

# Timing ECO on the routed database: Vt swaps and sizing for setup at SS, delay buffers at the loads
# for hold at FF in both modes, placement of the new and resized cells only, routing of the changed
# nets, fill; reports/eco.rpt gives the cells added, resized and moved and the slack before and after
ECO_STAGE_FILES = $(COMMON) flow/eco.tcl flow/eco_route.tcl

eco-timing-shard: route-shard
	FRD_SCRIPT=flow/eco.tcl FRD_PRODUCT=$(SHARD)/eco.odb $(STAGE) frd_shard eco $(SHARD)/route.stamp $(ECO_STAGE_FILES) \
	    constraints/frd_shard_func.sdc constraints/frd_shard_shift.sdc

finish-shard: eco-timing-shard
	FRD_SCRIPT=flow/finish.tcl FRD_PRODUCT=$(SHARD)/final.odb $(STAGE) frd_shard final $(SHARD)/eco.stamp $(COMMON) flow/finish.tcl

gds-shard: finish-shard
	FRD_COMMAND="scripts/write_gds.sh frd_shard" FRD_PRODUCT=$(SHARD)/final.gds \
	    $(STAGE) frd_shard gds $(SHARD)/final.stamp scripts/write_gds.sh

# Timing models of the routed shard, one corner a session, so that the fast view keeps its own clock-to-output
views-shard: finish-shard
	FRD_CORNER=slow FRD_SCRIPT=flow/frd_shard/views.tcl FRD_PRODUCT=$(SHARD)/views/frd_shard_slow.lib \
	    $(STAGE) frd_shard views_slow $(SHARD)/final.stamp $(COMMON) flow/frd_shard/views.tcl constraints/frd_shard_func.sdc
	FRD_CORNER=fast FRD_SCRIPT=flow/frd_shard/views.tcl FRD_PRODUCT=$(SHARD)/views/frd_shard_fast.lib \
	    $(STAGE) frd_shard views_fast $(SHARD)/final.stamp $(COMMON) flow/frd_shard/views.tcl constraints/frd_shard_func.sdc
	FRD_CORNER=typical FRD_SCRIPT=flow/frd_shard/views.tcl FRD_PRODUCT=$(SHARD)/views/frd_shard_typical.lib \
	    $(STAGE) frd_shard views_typical $(SHARD)/final.stamp $(COMMON) flow/frd_shard/views.tcl constraints/frd_shard_func.sdc

shard: gds-shard views-shard

# Top, with the shard's views from its final database
# The top's stages follow the content of the shard's views, not their stamps, so that a shard stage
# that runs again with the same result leaves the top as it is.
SHARD_VIEWS = $(SHARD)/views/frd_shard_slow.lib $(SHARD)/views/frd_shard_fast.lib $(SHARD)/views/frd_shard_typical.lib \
    $(SHARD)/views/frd_shard.lef
synth-top:
	$(SYNTH) frd_top $(abspath $(TOP_NETLIST))

floorplan-top: synth-top views-shard
	FRD_NETLIST=$(TOP_NETLIST) $(TOP_STAGE) frd_top floorplan $(TOP_NETLIST) $(SHARD_VIEWS) $(COMMON) \
	    flow/frd_top/pins.tcl flow/frd_top/floorplan.tcl constraints/frd_top_func.sdc

pdn-top: floorplan-top
	$(TOP_STAGE) frd_top pdn $(TOP)/floorplan.stamp $(COMMON) flow/frd_top/pdn.tcl

scan-top: pdn-top
	FRD_SCRIPT=flow/scan.tcl $(TOP_STAGE) frd_top scan $(TOP)/pdn.stamp $(COMMON) flow/scan.tcl

global-place-top: scan-top
	$(TOP_STAGE) frd_top global_place $(TOP)/scan.stamp $(COMMON) flow/scan_stitch.tcl flow/frd_top/pins.tcl flow/frd_top/global_place.tcl

place-top: global-place-top
	$(TOP_STAGE) frd_top place $(TOP)/global_place.stamp $(COMMON) flow/frd_top/place.tcl

cts-top: place-top
	FRD_SCRIPT=flow/cts.tcl $(TOP_STAGE) frd_top cts $(TOP)/place.stamp $(COMMON) flow/cts.tcl $(wildcard flow/frd_top/cts_*.tcl) \
	    constraints/frd_top_func.sdc

route-top: cts-top
	FRD_SCRIPT=flow/frd_top/route.tcl $(TOP_STAGE) frd_top route $(TOP)/cts.stamp $(COMMON) flow/frd_top/route.tcl

eco-timing-top: route-top
	FRD_SCRIPT=flow/eco.tcl FRD_PRODUCT=$(TOP)/eco.odb $(TOP_STAGE) frd_top eco $(TOP)/route.stamp $(ECO_STAGE_FILES) \
	    constraints/frd_top_func.sdc constraints/frd_top_shift.sdc

# Second round of the timing ECO on the first round's routed database; reports/eco2.rpt
eco2-timing-top: eco-timing-top
	FRD_SCRIPT=flow/eco_round2.tcl FRD_PRODUCT=$(TOP)/eco2.odb $(TOP_STAGE) frd_top eco2 $(TOP)/eco.stamp $(ECO_STAGE_FILES) \
	    flow/eco_round2.tcl constraints/frd_top_func.sdc constraints/frd_top_shift.sdc

# Third round: the cells that no swap can give, on the second round's database; reports/eco3.rpt
eco3-timing-top: eco2-timing-top
	FRD_SCRIPT=flow/eco_round3.tcl FRD_PRODUCT=$(TOP)/eco3.odb $(TOP_STAGE) frd_top eco3 $(TOP)/eco2.stamp $(ECO_STAGE_FILES) \
	    flow/eco_round3.tcl constraints/frd_top_func.sdc constraints/frd_top_shift.sdc

# Fourth round: the second round's Vt swaps on the third round's routed database, for what its
# full reroute moved; reports/eco4.rpt
eco4-timing-top: eco3-timing-top
	FRD_SCRIPT=flow/eco_round2.tcl FRD_ECO_SWAP_FROM=eco3 FRD_ECO_SWAP_NAME=eco4 FRD_PRODUCT=$(TOP)/eco4.odb \
	    $(TOP_STAGE) frd_top eco4 $(TOP)/eco3.stamp $(ECO_STAGE_FILES) flow/eco_round2.tcl \
	    constraints/frd_top_func.sdc constraints/frd_top_shift.sdc

finish-top: eco4-timing-top
	FRD_SCRIPT=flow/finish.tcl FRD_FINISH_FROM=$(TOP)/eco4.odb FRD_PRODUCT=$(TOP)/final.odb \
	    $(TOP_STAGE) frd_top final $(TOP)/eco4.stamp $(COMMON) flow/finish.tcl

gds-top: finish-top gds-shard
	FRD_COMMAND="scripts/write_gds.sh frd_top" FRD_PRODUCT=$(TOP)/final.gds \
	    $(TOP_STAGE) frd_top gds $(TOP)/final.stamp $(SHARD)/gds.stamp scripts/write_gds.sh

# Timing models of the routed top, one corner a session
views-top: finish-top
	FRD_CORNER=slow FRD_SCRIPT=flow/frd_top/views.tcl FRD_PRODUCT=$(TOP)/views/frd_top_slow.lib \
	    $(TOP_STAGE) frd_top views_slow $(TOP)/final.stamp $(COMMON) flow/frd_top/views.tcl constraints/frd_top_func.sdc
	FRD_CORNER=fast FRD_SCRIPT=flow/frd_top/views.tcl FRD_PRODUCT=$(TOP)/views/frd_top_fast.lib \
	    $(TOP_STAGE) frd_top views_fast $(TOP)/final.stamp $(COMMON) flow/frd_top/views.tcl constraints/frd_top_func.sdc
	FRD_CORNER=typical FRD_SCRIPT=flow/frd_top/views.tcl FRD_PRODUCT=$(TOP)/views/frd_top_typical.lib \
	    $(TOP_STAGE) frd_top views_typical $(TOP)/final.stamp $(COMMON) flow/frd_top/views.tcl constraints/frd_top_func.sdc

top: gds-top views-top

# Hand-off views of both levels of both revisions: GDS, LEF, Liberty, netlist, SPEF and SDC.
# ASAP7 has one extraction rule set, so the SPEF of the three corners is one extraction, written
# under each corner's name.
HANDOFF = $(BUILD)/handoff

# The SDC of one level and mode in the folder ROOT (the checkout, or the ECO revision's root),
# then read in plain OpenSTA
define handoff_sdc
	@set -e; for level in frd_shard frd_top; do for mode in func shift; do \
	    (cd $(1) && FRD_LEVEL=$$level FRD_MODE=$$mode FRD_THREADS=$(FLOW_THREADS) $(OPENROAD_SCRIPT) scripts/handoff_sdc.tcl \
	        > build/flow/$$level/handoff_sdc_$$mode.log 2>&1) || { tail -n 5 $(1)/build/flow/$$level/handoff_sdc_$$mode.log; exit 1; }; \
	    (cd $(1) && FRD_LEVEL=$$level FRD_SDC=build/flow/$$level/handoff/$${level}_$$mode.sdc sta -no_init -no_splash -exit \
	        scripts/handoff_sdc_check.tcl) 2>&1 | grep '^HANDOFF SDC' | tee /dev/stderr | grep -q '^HANDOFF SDC PASS'; \
	done; done
endef

# The views of one revision: FLOW is its build/flow folder, DEST the hand-off folder
define handoff_copy
	@set -e; for level in frd_shard frd_top; do \
	    mkdir -p $(2)/$$level; \
	    cp -L $(1)/$$level/final.gds $(1)/$$level/final.v $(1)/$$level/views/*.lib $(1)/$$level/handoff/*.sdc $(2)/$$level/; \
	    for corner in SS TT FF; do cp -L $(1)/$$level/final.spef $(2)/$$level/$${level}_$$corner.spef; done; \
	done
	cp $(SHARD)/views/frd_shard.lef $(TOP)/views/frd_top.lef $(2)/frd_shard/
	mv $(2)/frd_shard/frd_top.lef $(2)/frd_top/
	cp signoff/frd_shard.toml $(2)/frd_shard/port_budgets.toml
endef

handoff: shard top eco-views-top
	rm -rf $(HANDOFF)
	$(call handoff_sdc,.)
	$(call handoff_sdc,$(ECO_ROOT))
	@# The check on a constraint file that still sources the sign-off's helper, which must fail
	@if FRD_LEVEL=frd_shard FRD_SDC=constraints/frd_shard_func.sdc sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl \
	        > $(BUILD)/flow/frd_shard/handoff_sdc_bad.log 2>&1; then \
	    echo "HANDOFF SDC FAIL: passed on constraints/frd_shard_func.sdc"; exit 1; \
	else \
	    echo "constraints/frd_shard_func.sdc, failed as it must: $$(grep '^HANDOFF SDC' $(BUILD)/flow/frd_shard/handoff_sdc_bad.log)"; \
	fi
	@# The shard's shift SDC with scan_en held at 1 again, which leaves the gated registers untimed
	@bad=$(BUILD)/flow/frd_shard/handoff/bad_shift.sdc; \
	{ cat $(SHARD)/handoff/frd_shard_shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $$bad; \
	if FRD_LEVEL=frd_shard FRD_SDC=$$bad sta -no_init -no_splash -exit scripts/handoff_sdc_check.tcl \
	        > $(BUILD)/flow/frd_shard/handoff_sdc_bad_shift.log 2>&1; then \
	    echo "HANDOFF SDC FAIL: passed with scan_en held at 1"; exit 1; \
	elif grep -q '^HANDOFF SDC FAIL: .* leaves [1-9][0-9]* endpoints untimed' $(BUILD)/flow/frd_shard/handoff_sdc_bad_shift.log; then \
	    echo "shift SDC with scan_en held at 1, failed as it must: $$(grep '^HANDOFF SDC' $(BUILD)/flow/frd_shard/handoff_sdc_bad_shift.log)"; \
	    rm $$bad; \
	else \
	    echo "HANDOFF SDC FAIL: scan_en held at 1 was not reported as untimed endpoints"; exit 1; \
	fi
	$(call handoff_copy,$(BUILD)/flow,$(HANDOFF)/base)
	$(call handoff_copy,$(ECO_DIR)/flow,$(HANDOFF)/eco)
	@# The ECO shard's own abstract (its pins and obstructions are the base's, its layout is not)
	cp $(ECO_DIR)/flow/frd_shard/views/frd_shard.lef $(HANDOFF)/eco/frd_shard/
	ls -l $(HANDOFF)/*/*

# CI: the shard through global placement, judged by the tools' own checks
ci-flow: global-place-shard
	set -o pipefail; for mode in func shift; do \
	    FRD_LEVEL=frd_shard FRD_MODE=$$mode FRD_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -exit \
	        scripts/ci_flow_checks.tcl 2>&1 | tee $(SHARD)/ci_flow_$$mode.log || exit 1; \
	done

ci-early: global-place-shard synth-top eco-synth-shard eco-tb
	signoff run signoff/frd_shard.toml --early $(SHARD)/global_place.odb
	signoff run signoff/frd_top.toml --early $(TOP_NETLIST)
	signoff run signoff/frd_shard_eco.toml --early $(ECO_SHARD_NETLIST)
	signoff run signoff/frd_top_eco.toml --early $(TOP_NETLIST)

ci-floorplan: global-place-shard
	set -o pipefail; FRD_LEVEL=frd_shard FRD_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -exit \
	    scripts/check_floorplan.tcl 2>&1 | tee $(SHARD)/check_floorplan.log

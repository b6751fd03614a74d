# ECO revision of the shard: synthesis of the patched RTL, the functional ECO on the base's final
# database, its GDS, views and checks

ECO_SHARD = $(ECO_DIR)/flow/frd_shard
ECO_SHARD_NETLIST = $(ECO_SHARD)/orfs/results/asap7/frd_shard/base/1_2_yosys.v
ECO_CONFIG = flow/frd_shard/config_eco.mk

.PHONY: eco-synth-shard

# The base's ORFS settings on the patched copy, cleaned first when any input changed
eco-synth-shard: eco-rtl
	@mkdir -p $(ECO_SHARD)
	@set -e; \
	hash=$$( (sha256sum flow/frd_shard/config.mk $(ECO_CONFIG) constraints/frd_shard_func.sdc $(ECO_DIR)/rtl/*.sv; \
	    echo "$(SYNTH_DONT_USE)") | sha256sum | cut -d' ' -f1); \
	if [[ ! -f $(ECO_SHARD)/synth.stamp || $$(cat $(ECO_SHARD)/synth.stamp) != $$hash ]]; then \
	    rm -f $(ECO_SHARD)/synth.stamp; \
	    $(ORFS) DESIGN_CONFIG=$(ECO_CONFIG) clean_synth; \
	fi; \
	$(ORFS) DESIGN_CONFIG=$(ECO_CONFIG) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth; \
	echo "$$hash" > $(ECO_SHARD)/synth.stamp

.PHONY: eco-tools eco-root eco-shard

# The patch script's SAT solver. OpenROAD puts its own Python first on the path, so the stage is
# given this interpreter by its full name.
ECO_PYTHON := $(shell python3 -c 'import sys; print(sys.executable)')

eco-tools:
	@$(ECO_PYTHON) -c "import numpy, pycosat" 2> /dev/null || $(ECO_PYTHON) -m pip install --quiet numpy pycosat

# The base's scripts write build/flow/LEVEL of the folder that they run in, so the ECO revision's
# stages run in a folder whose build is the revision's and whose sources are the checkout's
ECO_ROOT = $(ECO_DIR)/root
# The ECO revision's stages run on three threads, beside the base top's flow on twelve (15 cores)
ECO_THREADS ?= 3
ECO_STAGE = env -C $(ECO_ROOT) FRD_THREADS=$(ECO_THREADS) scripts/run_stage.sh
BASE_SHARD = $(abspath $(SHARD))

eco-root:
	@mkdir -p $(ECO_ROOT)
	@for link in flow constraints scripts tests; do ln -sfn $(abspath $$link) $(ECO_ROOT)/$$link; done
	@ln -sfn $(abspath $(ECO_DIR)) $(ECO_ROOT)/build

# The ECO on the base's final database. The base's final database and scan chain report are inputs
# by their content and not a make prerequisite, so that the ECO never starts a base stage of its own,
# and a base stage that runs again with the same result (the timing ECO's script changed for the
# top) leaves the ECO as it is.
eco-shard: eco-synth-shard eco-tools eco-root
	FRD_ECO_BASE=$(BASE_SHARD) FRD_ECO_NETLIST=build/flow/frd_shard/orfs/results/asap7/frd_shard/base/1_2_yosys.v \
	    FRD_ECO_PYTHON=$(ECO_PYTHON) FRD_SCRIPT=flow/eco_functional.tcl FRD_PRODUCT=build/flow/frd_shard/final.odb \
	    $(ECO_STAGE) frd_shard eco_functional $(BASE_SHARD)/final.odb $(BASE_SHARD)/reports/scan_chains.rpt \
	    build/flow/frd_shard/synth.stamp \
	    $(COMMON) flow/eco_route.tcl flow/eco_functional.tcl scripts/eco_patch.py scripts/eco_held_route.py

.PHONY: eco-gds-shard eco-views-shard eco-gds-top

eco-gds-shard: eco-shard
	FRD_COMMAND="scripts/write_gds.sh frd_shard" FRD_PRODUCT=build/flow/frd_shard/final.gds \
	    $(ECO_STAGE) frd_shard gds build/flow/frd_shard/eco_functional.stamp scripts/write_gds.sh

# Timing models and abstract of the ECO shard, one corner a session, as views-shard
eco-views-shard: eco-shard
	@set -e; for corner in slow fast typical; do \
	    FRD_CORNER=$$corner FRD_SCRIPT=flow/frd_shard/views.tcl FRD_PRODUCT=build/flow/frd_shard/views/frd_shard_$$corner.lib \
	        $(ECO_STAGE) frd_shard views_$$corner build/flow/frd_shard/eco_functional.stamp flow/common.tcl \
	        flow/frd_shard/views.tcl constraints/frd_shard_func.sdc; \
	done

# The top's own database is the base's; its GDS takes the ECO shard's. As for the shard, the
# base top is an input by its stamp only.
eco-gds-top: eco-gds-shard eco-views-shard
	@mkdir -p $(ECO_DIR)/flow/frd_top
	@for file in final.def final.odb final.spef final.v; do ln -sfn $(abspath $(TOP))/$$file $(ECO_DIR)/flow/frd_top/$$file; done
	@mkdir -p $(ECO_DIR)/flow/frd_top/reports
	@ln -sfn $(abspath $(TOP))/reports/scan_chains.rpt $(ECO_DIR)/flow/frd_top/reports/scan_chains.rpt
	FRD_COMMAND="scripts/write_gds.sh frd_top" FRD_PRODUCT=build/flow/frd_top/final.gds \
	    $(ECO_STAGE) frd_top gds $(abspath $(TOP))/final.stamp build/flow/frd_shard/gds.stamp \
	    build/flow/frd_shard/views/frd_shard.lef scripts/write_gds.sh

# Timing models and abstract of the top over the ECO shards' views, one corner a session
eco-views-top: eco-gds-top
	@set -e; for corner in slow fast typical; do \
	    FRD_CORNER=$$corner FRD_SCRIPT=flow/frd_top/views.tcl FRD_PRODUCT=build/flow/frd_top/views/frd_top_$$corner.lib \
	        $(ECO_STAGE) frd_top views_$$corner $(abspath $(TOP))/final.stamp build/flow/frd_shard/views_$$corner.stamp \
	        flow/common.tcl flow/frd_top/views.tcl constraints/frd_top_func.sdc; \
	done

.PHONY: eco-count eco-scan-shift eco-signoff-shard eco-views-top

# Cells added, removed, resized or moved, first on a copy of the ECO layout with every tenth cell
# moved by one site, which must fail, then on the ECO layout itself
ECO_COUNT_BAD = $(BUILD)/checks/eco_count_bad

eco-count: eco-shard
	@rm -rf $(ECO_COUNT_BAD); mkdir -p $(ECO_COUNT_BAD); \
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && /^ *- / && !/(FILLER|DECAP|TAPCELL)/ && ++count % 10 == 0 && match($$0, /PLACED \( -?[0-9]+/) { \
	        x = substr($$0, RSTART + 9, RLENGTH - 9) + 54; $$0 = substr($$0, 1, RSTART + 8) x substr($$0, RSTART + RLENGTH) } \
	    { print }' \
	    $(ECO_SHARD)/final.def > $(ECO_COUNT_BAD)/final.def; \
	status=0; \
	if scripts/eco_count.py $(SHARD)/final.def $(ECO_COUNT_BAD)/final.def > $(ECO_COUNT_BAD)/eco_count.log; then \
	    echo "ECO COUNT FAIL: passed on a layout with every tenth cell moved"; status=1; \
	elif tail -n 1 $(ECO_COUNT_BAD)/eco_count.log | grep -q '^ECO COUNT FAIL: .* added or moved'; then \
	    echo "every tenth cell moved, failed as it must: $$(tail -n 1 $(ECO_COUNT_BAD)/eco_count.log)"; \
	else \
	    echo "ECO COUNT FAIL: the moved cells were not reported"; status=1; \
	fi; \
	scripts/eco_count.py $(SHARD)/final.def $(ECO_SHARD)/final.def || status=1; \
	exit $$status

# Scan shift through every chain of the ECO shard, whose chain report has the new register's chain
# one flop longer than the base's
eco-scan-shift: eco-shard
	@cd $(ECO_ROOT) && diff build/flow/frd_shard/reports/scan_chains.rpt $(BASE_SHARD)/reports/scan_chains.rpt | grep '^[<>]' || true
	cd $(ECO_ROOT) && CHECK_OUT=build/checks FRD_THREADS=$(FLOW_THREADS) scripts/scan_shift_sim.sh frd_shard

# Sign-off of the ECO revision's two levels, each in a folder of its own under ECO_SIGNOFF_OUT
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/eco

.PHONY: eco-signoff-top eco-checks eco-signoff

eco-signoff-shard: eco-gds-shard eco-tb
	$(SIGNOFF_RUN) signoff/frd_shard_eco.toml --out $(ECO_SIGNOFF_OUT)/frd_shard

eco-signoff-top: eco-gds-top eco-tb
	$(SIGNOFF_RUN) signoff/frd_top_eco.toml --out $(ECO_SIGNOFF_OUT)/frd_top

# The project's own checks on the ECO revision, run in its root folder, where build/flow/frd_shard
# is the ECO shard and build/flow/frd_top holds the base top's final files: flat timing in both
# modes at SS and FF, port register clocks, scan shift through every chain and four-state reset at
# both levels, the level figures, and both levels' IR drop added from the revision's sign-off.
# Each part runs even when an earlier one fails, and the target fails if any did.
eco-checks: eco-gds-top eco-views-shard
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    log=build/flow/flat_$${mode}_$$corner.log; \
	    (cd $(ECO_ROOT) && FRD_MODE=$$mode FRD_CORNER=$$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1) || status=1; \
	    grep -E '^FLAT (PASS|FAIL)' $(ECO_ROOT)/$$log | sed 's/^/ECO /' || { echo "FLAT FAIL: ECO $$mode $$corner did not finish"; status=1; }; \
	done; done; \
	for level in frd_shard frd_top; do \
	    for corner in slow fast; do \
	        log=build/flow/$$level/port_clocks_$$corner.log; \
	        (cd $(ECO_ROOT) && FRD_LEVEL=$$level FRD_CORNER=$$corner FRD_THREADS=$(FLOW_THREADS) $(OPENROAD_SCRIPT) scripts/port_clocks.tcl > $$log 2>&1) || status=1; \
	        grep -E '^PORT CLOCKS (PASS|FAIL)' $(ECO_ROOT)/$$log | sed 's/^/ECO /' || { echo "PORT CLOCKS FAIL: ECO $$level $$corner did not finish"; status=1; }; \
	    done; \
	    (cd $(ECO_ROOT) && CHECK_OUT=build/checks FRD_THREADS=$(FLOW_THREADS) scripts/scan_shift_sim.sh $$level) || status=1; \
	    (cd $(ECO_ROOT) && CHECK_OUT=build/checks scripts/four_state_sim.sh $$level) || status=1; \
	    log=build/flow/$$level/level_figures.log; \
	    (cd $(ECO_ROOT) && FRD_LEVEL=$$level $(OPENROAD_SCRIPT) scripts/level_figures.tcl > $$log 2>&1) || status=1; \
	    grep -v '^\[' $(ECO_ROOT)/$$log; \
	done; \
	scripts/ir_sum.py $(ECO_SIGNOFF_OUT) || status=1; \
	exit $$status

# The ECO revision from its patch to sign-off: both levels through the command, the cell count
# against the base and the project's own checks
eco-signoff:
	@status=0; \
	$(MAKE) eco-signoff-shard || status=1; \
	$(MAKE) eco-signoff-top || status=1; \
	$(MAKE) -k eco-count eco-checks || status=1; \
	exit $$status

# Sign-off of every level, then the project's own checks

SIGNOFF_OUT = $(BUILD)/signoff
OPENROAD_SCRIPT = openroad -no_init -no_splash -exit
# The base and ECO revisions' sign-off runs go side by side, each on half of the cores; SIGNOFF_FLAGS
# takes --record (the figures into runs/signoff.csv) and --release (the release bars)
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?=
SIGNOFF_RUN = signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-shard signoff-top checks ir-sources ir-sum flat-timing flat-timing-bad port-clocks scan-shift
.PHONY: four-state level-figures signoff-base clock-table release

signoff-shard: shard
	$(SIGNOFF_RUN) signoff/frd_shard.toml --out $(SIGNOFF_OUT)/frd_shard

signoff-top: top
	$(SIGNOFF_RUN) signoff/frd_top.toml --out $(SIGNOFF_OUT)/frd_top

# The shard's IR feed points and the top's bumps, against the top's power grid
ir-sources: pdn-top
	FRD_CHECK=1 FRD_LEVEL=frd_top FRD_THREADS=$(FLOW_THREADS) $(OPENROAD_SCRIPT) scripts/shard_ir_sources.tcl
	FRD_CHECK=1 FRD_LEVEL=frd_top FRD_THREADS=$(FLOW_THREADS) $(OPENROAD_SCRIPT) scripts/top_bump_sources.tcl

# The whole hierarchy in sta, both modes, SS and FF
flat-timing: finish-shard finish-top
	@status=0; for mode in func shift; do for corner in slow fast; do \
	    FRD_MODE=$$mode FRD_CORNER=$$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	        > $(BUILD)/flow/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	    grep -E '^FLAT (PASS|FAIL)' $(BUILD)/flow/flat_$${mode}_$$corner.log || { echo "FLAT FAIL: $$mode $$corner did not finish"; status=1; }; \
	done; done; exit $$status

# The same script on a shard SPEF cut off half-way at the end of a net, which must fail on its
# unannotated drivers and not only on timing
FLAT_BAD = $(BUILD)/checks/flat_bad

flat-timing-bad: finish-shard finish-top
	@rm -rf $(FLAT_BAD); \
	for level in frd_shard frd_top; do \
	    mkdir -p $(FLAT_BAD)/build/flow/$$level; \
	    ln -s $(abspath $(BUILD))/flow/$$level/final.v $(FLAT_BAD)/build/flow/$$level/final.v; \
	done; \
	ln -s $(abspath $(BUILD))/flow/frd_top/final.spef $(FLAT_BAD)/build/flow/frd_top/final.spef; \
	ln -s $(abspath constraints) $(FLAT_BAD)/constraints; \
	spef=$(BUILD)/flow/frd_shard/final.spef; \
	awk -v half=$$(( $$(wc -l < $$spef) / 2 )) '{ print } NR > half && /^\*END/ { exit }' $$spef \
	    > $(FLAT_BAD)/build/flow/frd_shard/final.spef; \
	cd $(FLAT_BAD) && FRD_MODE=func FRD_CORNER=fast sta -no_init -no_splash -exit $(abspath scripts/flat_timing.tcl) \
	    > flat_func_fast.log 2>&1 && { echo "FLAT BAD FAIL: passed on a shard SPEF cut in half"; exit 1; }; \
	line=$$(grep -E '^FLAT FAIL: .*( [1-9][0-9]* loaded drivers unannotated| [1-9][0-9]* partly)' flat_func_fast.log) \
	    || { echo "FLAT BAD FAIL: the cut shard SPEF was not reported"; exit 1; }; \
	echo "shard SPEF cut in half, failed as it must: $$line"
	@# And the top's shift SDC without its output delays, which must fail on untimed endpoints
	@cd $(FLAT_BAD) && rm constraints && mkdir constraints && cp $(abspath constraints)/*.sdc constraints/ && \
	ln -sf $(abspath $(BUILD))/flow/frd_shard/final.spef build/flow/frd_shard/final.spef && \
	sed -i '/^set_output_delay/d' constraints/frd_top_shift.sdc && \
	FRD_MODE=shift FRD_CORNER=fast sta -no_init -no_splash -exit $(abspath scripts/flat_timing.tcl) \
	    > flat_shift_fast.log 2>&1 && { echo "FLAT BAD FAIL: passed without the shift output delays"; exit 1; }; \
	line=$$(grep -E '^FLAT FAIL: .* [1-9][0-9]* endpoints untimed' flat_shift_fast.log) \
	    || { echo "FLAT BAD FAIL: the missing output delays were not reported"; exit 1; }; \
	echo "top shift SDC without output delays, failed as it must: $$line"

# Insertion delay and skew at the port registers, SS and FF, at both levels
port-clocks: finish-shard finish-top
	@status=0; for level in frd_shard frd_top; do for corner in slow fast; do \
	    FRD_LEVEL=$$level FRD_CORNER=$$corner FRD_THREADS=$(FLOW_THREADS) $(OPENROAD_SCRIPT) scripts/port_clocks.tcl \
	        > $(BUILD)/flow/$$level/port_clocks_$$corner.log 2>&1 || status=1; \
	    grep -E '^PORT CLOCKS (PASS|FAIL)' $(BUILD)/flow/$$level/port_clocks_$$corner.log || { echo "PORT CLOCKS FAIL: $$level $$corner did not finish"; status=1; }; \
	done; done; exit $$status

# Scan shift through every chain, four-state reset, and the figures that the command does not measure
CHECKS_OUT = CHECK_OUT=$(BUILD)/checks

scan-shift: finish-shard finish-top
	@status=0; for level in frd_shard frd_top; do \
	    $(CHECKS_OUT) FRD_THREADS=$(FLOW_THREADS) scripts/scan_shift_sim.sh $$level || status=1; \
	done; exit $$status

four-state: finish-shard finish-top
	@status=0; for level in frd_shard frd_top; do \
	    $(CHECKS_OUT) scripts/four_state_sim.sh $$level || status=1; \
	done; exit $$status

level-figures: finish-shard finish-top
	@status=0; for level in frd_shard frd_top; do \
	    FRD_LEVEL=$$level $(OPENROAD_SCRIPT) scripts/level_figures.tcl > $(BUILD)/flow/$$level/level_figures.log 2>&1 || status=1; \
	    grep -v '^\[' $(BUILD)/flow/$$level/level_figures.log; \
	done; exit $$status

# Static IR drop of both levels added per rail, first on a copy of the top's VDD file cut in half,
# which must fail, then on the sign-off results
IR_SUM_BAD = $(BUILD)/checks/ir_sum_bad

ir-sum:
	@rm -rf $(IR_SUM_BAD); mkdir -p $(IR_SUM_BAD)/frd_top/ir; \
	ln -s $(abspath $(SIGNOFF_OUT))/frd_shard $(IR_SUM_BAD)/frd_shard; \
	ln -s $(abspath $(SIGNOFF_OUT))/frd_top/ir/VSS.voltage.csv $(IR_SUM_BAD)/frd_top/ir/VSS.voltage.csv; \
	top_vdd=$(SIGNOFF_OUT)/frd_top/ir/VDD.voltage.csv; \
	size=$$(stat -c %s $$top_vdd 2> /dev/null || echo 0); \
	head -c $$((size / 2)) $$top_vdd > $(IR_SUM_BAD)/frd_top/ir/VDD.voltage.csv 2> /dev/null; \
	status=0; \
	if scripts/ir_sum.py $(IR_SUM_BAD) > $(IR_SUM_BAD)/ir_sum.log; then \
	    echo "IR SUM FAIL: passed on a top VDD file cut in half"; status=1; \
	elif tail -n 1 $(IR_SUM_BAD)/ir_sum.log | grep -q 'frd_top/ir/VDD.voltage.csv'; then \
	    echo "top VDD file cut in half, failed as it must: $$(tail -n 1 $(IR_SUM_BAD)/ir_sum.log)"; \
	else \
	    echo "IR SUM FAIL: the cut top VDD file was not reported"; status=1; \
	fi; \
	scripts/ir_sum.py $(SIGNOFF_OUT) || status=1; \
	exit $$status

checks: ir-sources ir-sum flat-timing port-clocks scan-shift four-state level-figures

# Every level of both revisions from a clean checkout: first every layout and view of both
# revisions, one stage at a time; then side by side the base revision's levels through the command
# and the project's own checks, and the ECO revision's (eco-signoff). Each part runs even when an
# earlier one fails, and the target fails if any did.
signoff:
	@status=0; \
	$(MAKE) shard top eco-views-shard eco-gds-top eco-tb || status=1; \
	$(MAKE) -j 2 -k --output-sync=recurse signoff-base eco-signoff || status=1; \
	exit $$status

# The release bars at every level of both revisions, on the layouts and sign-off record of a make
# signoff SIGNOFF_FLAGS=--record before it (a release run compares its figures with the record and
# writes none). The folders mirror those of make signoff, and the shards run before the tops, since
# a top's run takes its shards' power and their verdict on the same GDS from the shard's run beside
# its own folder: with the ECO top in
# a folder beside the base shard's run, its levels check found no run of the ECO shard's GDS and its
# power left the shards out (21.687 mW against the recorded 207.97 mW, run closure-7).
RELEASE_OUT = $(BUILD)/release
RELEASE_JOBS ?= 7

# The shards first and then the tops, each pair side by side
release:
	@mkdir -p $(RELEASE_OUT)/eco; status=0; \
	pair() { \
	    for run in "$$@"; do \
	        config=$${run%%:*}; out=$(RELEASE_OUT)/$${run#*:}; \
	        signoff run -j $(RELEASE_JOBS) --release signoff/$$config.toml --out $$out > $$out.log 2>&1 & \
	    done; wait; \
	}; \
	pair frd_shard:frd_shard frd_shard_eco:eco/frd_shard; \
	pair frd_top:frd_top frd_top_eco:eco/frd_top; \
	for out in frd_shard eco/frd_shard frd_top eco/frd_top; do \
	    tail -n 1 $(RELEASE_OUT)/$$out.log; \
	    tail -n 1 $(RELEASE_OUT)/$$out.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; exit $$status

signoff-base:
	@status=0; \
	$(MAKE) signoff-shard || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Clock insertion delay at the top's port registers and where aclk meets clk, SS and FF, for the
# integration notes' clock table
clock-table: finish-top
	@status=0; for corner in slow fast; do \
	    FRD_CORNER=$$corner $(OPENROAD_SCRIPT) scripts/clock_table.tcl > $(BUILD)/flow/frd_top/clock_table_$$corner.log 2>&1 || status=1; \
	    grep '^CLOCK TABLE' $(BUILD)/flow/frd_top/clock_table_$$corner.log || { echo "CLOCK TABLE FAIL: $$corner did not finish"; status=1; }; \
	done; exit $$status

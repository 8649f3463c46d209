# REV B TIMING ECO
# Rev B is a script on a copy of rev A's routed database, in its own folder.
# Rev A's database is the input and is never written here.
R := build/$(TOP)_revb
REVB_CORNERS := ss_100C_1v60 ff_n40C_1v95
REVB_SDC := eco/flc_revb_func.sdc eco/flc_revb_shift.sdc

INPUTS_revb_start := $(B)/final.odb $(B)/final.v $(foreach corner,$(REVB_CORNERS),$(B)/final_$(corner).spef)
INPUTS_revb_eco := $(R)/start.odb $(R)/eco.settings eco/revb.tcl flow/copy_guides.tcl flow/eco_route.tcl flow/split_loads.tcl flow/pin_patch.tcl flow/routing.tcl flow/parasitics.tcl flow/setup.tcl flow/flc_func.sdc $(REVB_SDC)
REVB_SCRIPTS := eco/revb.tcl flow/copy_guides.tcl flow/eco_route.tcl flow/split_loads.tcl flow/pin_patch.tcl flow/routing.tcl flow/parasitics.tcl flow/setup.tcl flow/flc_func.sdc $(REVB_SDC)
INPUTS_revb_eco2 := $(R)/eco.odb $(R)/eco2.settings $(REVB_SCRIPTS)
INPUTS_revb_eco3 := $(R)/eco2.odb $(R)/eco3.settings $(REVB_SCRIPTS)
INPUTS_revb_antenna := $(R)/eco3.odb $(R)/antenna.settings $(R)/eco3_ss.spef $(R)/eco3_ff.spef $(ANTENNA_SCRIPTS) $(REVB_SCRIPTS)
INPUTS_revb_finish := $(R)/antenna.odb flow/stream.tcl eco/revb_finish.tcl flow/finish.tcl flow/parasitics.tcl flow/pin_patch.tcl flow/ring_stacks.tcl flow/ring_keepout.py flow/def2gds.py flow/setup.tcl flow/flc_func.sdc $(REVB_SDC)

# REVB_RESUME only restarts a pass's detailed route from its global-route
# database (eco_global.odb, eco2_global.odb) and is left out of the stamp
SETTINGS_revb_eco := REVB_ROUTE_ITERATIONS ECO_TOUCHUP_ROUNDS ECO_TOUCHUP_ITERATIONS ECO_ANTENNA_ROUNDS
SETTINGS_revb_eco2 := $(SETTINGS_revb_eco)
SETTINGS_revb_eco3 := $(SETTINGS_revb_eco)
SETTINGS_revb_antenna := ANTENNA_ROUNDS REVB_ROUTE_ITERATIONS ECO_TOUCHUP_ROUNDS ECO_TOUCHUP_ITERATIONS ECO_ANTENNA_ROUNDS

.PHONY: revb check-revb signoff-revb

revb: $(R)/final.odb

$(R)/%.sha: FORCE
	@mkdir -p $(R)
	@sha256sum $(INPUTS_revb_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revb $*: inputs changed"; fi

$(R)/%.settings: FORCE
	@mkdir -p $(R)
	@printf '%s\n' $(foreach name,$(SETTINGS_revb_$*),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revb $*: settings changed"; fi

$(R)/start.sha: $(B)/final.odb
$(R)/eco.sha: $(R)/start.odb $(R)/eco.settings
$(R)/eco2.sha: $(R)/eco.odb $(R)/eco2.settings
$(R)/eco3.sha: $(R)/eco2.odb $(R)/eco3.settings
$(R)/antenna.sha: $(R)/eco3.odb $(R)/antenna.settings
$(R)/finish.sha: $(R)/antenna.odb

# STAGES
$(R)/start.odb: $(R)/start.sha
	cp $(B)/final.v $(R)/start.v
	$(foreach corner,$(REVB_CORNERS),cp $(B)/final_$(corner).spef $(R)/start_$(corner).spef;)
	cp $(B)/final.odb $@

# Repairs slew, setup and hold under rev B's margins, legalizes only new and
# resized cells, routes the changed nets and writes eco.odb with one SPEF per
# corner. REVB_ROUTE_ITERATIONS bounds the detailed route.
$(R)/eco.odb: $(R)/eco.sha
	BUILD_DIR=$(R) $(OPENROAD) eco/revb.tcl 2>&1 | tee $(R)/eco.log | (grep -E '^REVB|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(R)/eco.log

# The second pass repairs again on eco.odb and its extracted SPEF
# (eco/revb.tcl, PASSES) and writes eco2.odb with its own SPEF
$(R)/eco2.odb: $(R)/eco2.sha
	BUILD_DIR=$(R) REVB_STAGE=eco2 $(OPENROAD) eco/revb.tcl 2>&1 | tee $(R)/eco2.log | (grep -E '^REVB|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(R)/eco2.log

# The third pass repairs again on eco2.odb and its SPEF and writes eco3.odb,
# which rev B's finishing reads
$(R)/eco3.odb: $(R)/eco3.sha
	BUILD_DIR=$(R) REVB_STAGE=eco3 $(OPENROAD) eco/revb.tcl 2>&1 | tee $(R)/eco3.log | (grep -E '^REVB|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(R)/eco3.log

# The antenna stage of rev A (flow/backend.mk) on the third pass, under rev
# B's constraints
$(R)/antenna.odb: $(R)/antenna.sha
	BUILD_DIR=$(R) ANTENNA_SDC="flow/flc_func.sdc eco/flc_revb_func.sdc" ECO_ROUTE_ITERATIONS=$(REVB_ROUTE_ITERATIONS) \
	  $(OPENROAD) flow/antenna.tcl 2>&1 | tee $(R)/antenna.log | (grep -E '^ANTENNA|^gds_antenna|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(R)/antenna.log

# Rev A's finishing script writes final.def, final.v, final.gds, the LEF and
# one SPEF per corner beside final.odb, and final.sdc is then rewritten with
# rev B's margins
$(R)/final.odb: $(R)/finish.sha
	BUILD_DIR=$(R) FINISH_FROM=antenna $(OPENROAD) eco/revb_finish.tcl 2>&1 | tee $(R)/finish.log | (grep -E '^FINISH|^REVB|^def2gds|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(R)/finish.log

# OWN CHECKS
# Moves, flops, hold buffers, macros and the supply grid against rev A, and the
# frozen tree's skew and insertion, whose hold item holds rev B to rev A's
# tighter 6%. Each broken copy must fail (exit 1), and exit 2 means the break
# went unseen. Every check runs, whatever the one before it found.
REVB_SPEF := --spef ss=$(R)/final_ss_100C_1v60.spef --spef ff=$(R)/final_ff_n40C_1v95.spef

check-revb: $(R)/final.odb
	status=0; \
	$(PYTHON) scripts/eco_sites.py $(R)/start.odb $(R)/final.odb | tee $(R)/eco_sites.txt || status=1; \
	$(PYTHON) scripts/check_eco.py $(R)/start.odb $(R)/final.odb || status=1; \
	$(PYTHON) scripts/check_clocks.py $(R)/final.odb $(REVB_SPEF) || status=1; \
	for target in flops moved hold macros grid; do \
	  result=0; \
	  $(PYTHON) scripts/check_eco.py $(R)/start.odb $(R)/final.odb --perturb $$target --work $(R)/check_eco \
	    > $(R)/check_eco_$$target.log 2>&1 || result=$$?; \
	  if [ $$result -ne 1 ]; then echo "check_eco missed a broken $$target (exit $$result)"; status=1; \
	  else echo "check_eco fails on a broken $$target, as it must"; fi; \
	done; \
	exit $$status

# SIGN-OFF OF REV B
signoff-revb: revb
	status=0; \
	$(MAKE) check-revb || status=1; \
	$(MAKE) gds-drc GDS_DRC_GDS=$(R)/final.gds || status=1; \
	$(MAKE) gds-antenna GDS_ANTENNA_DB=$(R)/final.odb || status=1; \
	signoff run signoff/flc_revb.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/revb || status=1; \
	exit $$status

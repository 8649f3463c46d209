# STAGE INPUTS AFTER PLACEMENT
INPUTS_cts := $(B)/place.odb flow/cts.tcl flow/setup.tcl flow/flc_func.sdc
INPUTS_route := $(B)/cts.odb $(B)/route.settings flow/route.tcl flow/droute.tcl flow/routing.tcl flow/setup.tcl flow/flc_func.sdc
INPUTS_eco := $(B)/route.odb $(B)/eco.settings $(B)/route_ss.spef $(B)/route_ff.spef flow/eco.tcl flow/eco_route.tcl flow/split_loads.tcl flow/pin_patch.tcl flow/routing.tcl flow/copy_guides.tcl flow/parasitics.tcl flow/setup.tcl flow/flc_func.sdc
ECO_SCRIPTS := flow/eco.tcl flow/eco_route.tcl flow/split_loads.tcl flow/pin_patch.tcl flow/routing.tcl flow/copy_guides.tcl flow/parasitics.tcl flow/setup.tcl flow/flc_func.sdc
INPUTS_eco2 := $(B)/eco.odb $(B)/eco2.settings $(B)/eco_ss.spef $(B)/eco_ff.spef $(ECO_SCRIPTS)
INPUTS_eco3 := $(B)/eco2.odb $(B)/eco3.settings $(B)/eco2_ss.spef $(B)/eco2_ff.spef $(ECO_SCRIPTS)

# Settings from the environment that change a stage's result. Each stage's
# file is rewritten only when they change, and its hash enters the stamp, so
# a changed setting runs the stage again. ECO_RESUME only restarts the ECO
# route from its saved database and is left out.
SETTINGS_route := ROUTE_ALLOW_OVERFLOW ROUTE_ITERATIONS ROUTE_DIRTY
SETTINGS_eco := ECO_ROUTE_ITERATIONS ECO_REPAIR_ROUNDS ECO_MOVE_LIMIT ECO_TOUCHUP_ROUNDS ECO_TOUCHUP_ITERATIONS ECO_ANTENNA_ROUNDS
SETTINGS_eco2 := $(SETTINGS_eco)
SETTINGS_eco3 := $(SETTINGS_eco)
ANTENNA_SCRIPTS := flow/antenna.tcl flow/stream.tcl flow/def2gds.py scripts/antenna_probes.py scripts/gds_antenna.py scripts/gds_antenna.drc
INPUTS_antenna := $(B)/eco3.odb $(B)/antenna.settings $(B)/eco3_ss.spef $(B)/eco3_ff.spef $(ANTENNA_SCRIPTS) $(ECO_SCRIPTS)
SETTINGS_antenna := ANTENNA_ROUNDS ECO_ROUTE_ITERATIONS ECO_TOUCHUP_ROUNDS ECO_TOUCHUP_ITERATIONS ECO_ANTENNA_ROUNDS
INPUTS_finish := $(B)/antenna.odb flow/stream.tcl flow/finish.tcl flow/pin_patch.tcl flow/ring_stacks.tcl flow/ring_keepout.py flow/def2gds.py flow/parasitics.tcl flow/setup.tcl flow/flc_func.sdc
INPUTS_views := $(B)/final.odb flow/views.tcl flow/flc_func.sdc flow/parasitics.tcl

VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: cts route eco eco2 eco3 antenna finish views

cts: $(B)/cts.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
eco2: $(B)/eco2.odb
eco3: $(B)/eco3.odb
antenna: $(B)/antenna.odb
finish: $(B)/final.odb
views: $(foreach corner,$(VIEW_CORNERS),$(B)/$(TOP)_$(corner).lib)

$(B)/cts.sha: $(B)/place.odb
$(B)/route.sha: $(B)/cts.odb $(B)/route.settings
$(B)/eco.sha: $(B)/route.odb $(B)/eco.settings
$(B)/eco2.sha: $(B)/eco.odb $(B)/eco2.settings
$(B)/eco3.sha: $(B)/eco2.odb $(B)/eco3.settings

$(B)/%.settings: FORCE
	@mkdir -p $(B)
	@printf '%s\n' $(foreach name,$(SETTINGS_$*),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: settings changed"; fi
$(B)/antenna.sha: $(B)/eco3.odb $(B)/antenna.settings
$(B)/finish.sha: $(B)/antenna.odb
$(B)/views.sha: $(B)/final.odb

# STAGES
$(B)/cts.odb: $(B)/cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/cts.log | (grep -E '^CTS|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(B)/cts.log

# Routing stops before detailed route on global overflow or on a setup miss
# of more than 0.7 ns, keeping route_global.odb or route_failed.odb
$(B)/route.odb: $(B)/route.sha
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/route.log | (grep -E '^ROUTE|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(B)/route.log

# Repairs slew, capacitance, setup and hold on the routed database, routes the
# changed nets and writes eco.odb with one SPEF per corner. ECO_ROUTE_ITERATIONS
# bounds the detailed route, and ECO_RESUME=1 restarts it from eco_global.odb.
$(B)/eco.odb: $(B)/eco.sha
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/eco.log | (grep -E '^ECO|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(B)/eco.log

# The second pass repeats the repair on eco.odb and its extracted SPEF, for
# the nets that the first pass's estimates judged met (flow/eco.tcl, PASSES),
# and writes eco2.odb with its own SPEF
$(B)/eco2.odb: $(B)/eco2.sha
	ECO_STAGE=eco2 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/eco2.log | (grep -E '^ECO|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(B)/eco2.log

# The third pass repeats it on eco2.odb and its SPEF (flow/eco.tcl, PASSES),
# and writes eco3.odb, which the finishing stage reads
$(B)/eco3.odb: $(B)/eco3.sha
	ECO_STAGE=eco3 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/eco3.log | (grep -E '^ECO|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(B)/eco3.log

# Antenna ratios on the streamed layout, as scripts/gds_antenna.py takes them:
# the nets over a limit get diodes or buffers at their inputs and are routed
# again, for up to ANTENNA_ROUNDS rounds (default 2), and the check runs once
# more on the result
$(B)/antenna.odb: $(B)/antenna.sha
	$(OPENROAD) flow/antenna.tcl 2>&1 | tee $(B)/antenna.log | (grep -E '^ANTENNA|^gds_antenna|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(B)/antenna.log

# Writes final.def, final.v, final.gds, $(TOP).lef, final.sdc and one SPEF
# per corner beside final.odb
$(B)/final.odb: $(B)/finish.sha
	FINISH_FROM=antenna $(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/finish.log | (grep -E '^FINISH|^def2gds|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(B)/finish.log

# One session per corner, so that no view mixes the corners
$(B)/$(TOP)_%.lib: $(B)/views.sha
	VIEW_CORNER=$* VIEW_DIR=$(B) VIEW_SPEF=$(B)/final_$*.spef VIEW_SDC=flow/flc_func.sdc \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/views_$*.log | (grep -E '^VIEWS|ERROR|Error' || true)

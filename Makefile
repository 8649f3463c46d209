SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

TOP ?= flc
NUM_THREADS ?= 8
# Detailed-route rounds of the route stage, each ECO pass and rev B's ECO, as
# runs R31 to R33 used them; the router's own end is 64 rounds, and rev B's
# route in R31 stood near 400 markers from its 10th to its 29th round
ROUTE_ITERATIONS ?= 24
ECO_ROUTE_ITERATIONS ?= 16
REVB_ROUTE_ITERATIONS ?= 16
export ROUTE_ITERATIONS ECO_ROUTE_ITERATIONS REVB_ROUTE_ITERATIONS
BUILD_DIR ?= build/$(TOP)
export TOP NUM_THREADS BUILD_DIR
export TMPDIR ?= /tmp

B := $(BUILD_DIR)
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)

RTL := $(sort $(wildcard rtl/*.sv))
SDC := flow/flc_func.sdc flow/flc_shift.sdc
SCAN := $(wildcard flow/scan_replace.tcl flow/scan_stitch.tcl)

# STAGE INPUTS
# A stage runs again when the content of these files changes. Each list is
# hashed into a stamp that is only rewritten when the hash differs, so dates
# alone never trigger a rerun.
INPUTS_synth := $(RTL) flow/synth.tcl flow/dfxtp_map.v flow/link.tcl flow/setup.tcl
INPUTS_floorplan := $(B)/synth.odb $(B)/synth_units.rpt flow/floorplan.tcl flow/setup.tcl
INPUTS_pdn := $(B)/floorplan.odb $(B)/bands.tcl flow/pdn.tcl flow/setup.tcl
INPUTS_place := $(B)/pdn.odb $(B)/bands.tcl flow/place.tcl flow/setup.tcl $(SDC) $(SCAN)
INPUTS_groute := $(B)/place.odb $(B)/bands.tcl flow/groute.tcl flow/routing.tcl flow/setup.tcl $(SDC)

STAGES := synth floorplan pdn place groute

.PHONY: all ci clean $(STAGES) FORCE model cases bench function error-sof early check-floorplan check-crossings check-scan picture four-state
.SECONDARY:
.DELETE_ON_ERROR:

all: groute

synth: $(B)/synth.odb
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
place: $(B)/place.odb
groute: $(B)/groute.odb

$(B)/%.sha: FORCE
	@mkdir -p $(B)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(B)/floorplan.sha: $(B)/synth.odb
$(B)/pdn.sha: $(B)/floorplan.odb
$(B)/place.sha: $(B)/pdn.odb
$(B)/groute.sha: $(B)/place.odb

# STAGES
$(B)/synth.odb: $(B)/synth.sha
	yosys -c flow/synth.tcl 2>&1 | tee $(B)/synth.log | (grep -E '^SYNTH|ERROR' || true)
	$(OPENROAD) flow/link.tcl > $(B)/link.log 2>&1 || (tail -20 $(B)/link.log; false)

$(B)/floorplan.odb: $(B)/floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/floorplan.log | (grep -E '^FLOORPLAN|ERROR|Error' || true)

$(B)/pdn.odb: $(B)/pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/pdn.log | (grep -E '^PDN|PSM-|ERROR|Error' || true)

# Each constraint must match something: OpenSTA only warns about a name that
# matches nothing, so the log is searched for those warnings
$(B)/place.odb: $(B)/place.sha
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/place.log | (grep -E '^PLACE|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(B)/place.log

$(B)/groute.odb: $(B)/groute.sha
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(B)/groute.log | (grep -E '^GROUTE|ERROR|Error' || true)
	@! grep -E 'STA-[0-9]+\].*not found' $(B)/groute.log

include flow/backend.mk
include flow/handoff.mk
include eco/revb.mk

# MODEL AND VECTORS
PYTHON ?= python3
SIGNOFF := signoff run signoff/flc.toml -j $(NUM_THREADS)

# The full-size run takes many minutes, so it stays out of CI
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/demo.py

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# A stream error inside a frame and a sof 1 to 72 cycles after it, and the
# cases error_avg and error_track, against the model, at HARMONICS 1 and 3
# (the bench group runs a few delays of the first and both cases at HARMONICS 1)
.PHONY: error-sof
error-sof:
	status=0; \
	for harmonics in 1 3; do \
	  NUM_THREADS=2 PYTHON=$(PYTHON) scripts/error_sof_bench.sh $$harmonics build/error_sof/h$$harmonics --sweep \
	    > build/error_sof_h$$harmonics.txt 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	cat build/error_sof_h1.txt build/error_sof_h3.txt; exit $$status

# PLACED DESIGN
early: $(B)/place.odb
	$(SIGNOFF) --early $(B)/place.odb --out build/signoff/early

# The bad-input case must be caught (exit 1); exit 2 means the break went unseen
check-floorplan: $(B)/place.odb
	$(PYTHON) scripts/check_floorplan.py $(B)/place.odb --synth $(B)/synth.v --chains $(B)/scan_chains.txt
	for target in macros pins scan outline layers keepouts; do \
	  status=0; \
	  $(PYTHON) scripts/check_floorplan.py $(B)/place.odb --synth $(B)/synth.v --chains $(B)/scan_chains.txt \
	    --perturb $$target --work $(B)/perturb > $(B)/perturb_$$target.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check_floorplan missed a broken $$target (exit $$status)"; exit 1; fi; \
	  echo "check_floorplan fails on a broken $$target, as it must"; \
	done

# Reset-domain crossings: each reset with the clock of its own domain, the
# synchronizers that take it into the other domain, and the one flop whose
# crossing stands on its written reason.
RESET_CROSSINGS := --reset hresetn:hclk --reset pix_rst_n:pix_clk
RESET_CROSSING_SYNCHRONIZERS := --synchronizer u_hrst_clear_pix.first_stage_reg \
  --synchronizer u_prst_clear_h.first_stage_reg \
  --waive "u_cdc_status.resend_reg=its asynchronous set can load a mixed status word, which is never sent: the fabric half stays in reset (60 ns at least) until after the synchronous clear has dropped the request, and the flag stays set until a load after that clear"

# Band crossings run register to register. The copy in which slot B's band
# registers hand their loads to slot A's must fail (exit 1).
check-crossings: $(B)/synth.odb
	$(PYTHON) scripts/check_crossings.py $(B)/synth.v
	status=0; $(PYTHON) scripts/check_crossings.py $(B)/synth.v --merge > $(B)/check_crossings_merged.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_crossings missed merged band registers (exit $$status)"; exit 1; fi; \
	echo "check_crossings fails on merged band registers, as it must"
	$(PYTHON) scripts/check_reset_crossings.py $(B)/synth.v $(RESET_CROSSINGS) $(RESET_CROSSING_SYNCHRONIZERS)
	status=0; $(PYTHON) scripts/check_reset_crossings.py tests/cases/reset_crossing/mixed_capture.v $(RESET_CROSSINGS) \
	  > $(B)/check_reset_crossings_case.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'crossing: ack_reg ' $(B)/check_reset_crossings_case.log; then \
	  echo "check_reset_crossings missed the capture that hresetn clears asynchronously (exit $$status)"; exit 1; fi; \
	echo "check_reset_crossings fails on a capture that hresetn clears asynchronously, as it must"

# The copy whose irq register lost its reset must fail (exit 1)
four-state: $(B)/synth.odb
	$(PYTHON) scripts/four_state_check.py $(B)/synth.v --work $(B)/four_state
	status=0; $(PYTHON) scripts/four_state_check.py $(B)/synth.v --work $(B)/four_state --break-irq > $(B)/four_state_broken.log || status=$$?; \
	if [ $$status -ne 1 ]; then echo "four_state_check missed an irq register without reset (exit $$status)"; exit 1; fi; \
	echo "four_state_check fails on an irq register without reset, as it must"

# A chain file with two neighbours swapped must fail (exit 1). CI shifts
# through the placed netlist and sign-off through the final one.
SCAN_NETLIST ?= $(B)/place.v
check-scan: $(B)/place.odb
	$(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) $(B)/scan_chains.txt --work $(B)/scan_shift
	awk '$$1 == 2 && $$2 == 10 { first = $$3 } $$1 == 2 && $$2 == 11 { second = $$3 } { line[NR] = $$0 } \
	  END { for (i = 1; i <= NR; i++) { split(line[i], field, " "); \
	  if (field[1] == 2 && field[2] == 10) print "2 10 " second; \
	  else if (field[1] == 2 && field[2] == 11) print "2 11 " first; else print line[i] } }' \
	  $(B)/scan_chains.txt > $(B)/scan_chains_swapped.txt
	status=0; $(PYTHON) scripts/scan_shift_check.py $(SCAN_NETLIST) $(B)/scan_chains_swapped.txt --work $(B)/scan_shift_swapped \
	  > $(B)/scan_shift_swapped.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan_shift_check missed two swapped flops (exit $$status)"; exit 1; fi; \
	echo "scan_shift_check fails on two swapped flops, as it must"

# LAYOUT PICTURE
# The committed picture is made from the newest checkpoint given here
PICTURE_STAGE ?= place
PICTURE_FLAGS ?=
picture: $(B)/$(PICTURE_STAGE).odb
	echo "read_db $(B)/$(PICTURE_STAGE).odb; write_def $(B)/$(PICTURE_STAGE).def" > $(B)/picture.tcl
	$(OPENROAD) $(B)/picture.tcl > $(B)/picture.log 2>&1
	$$PYTHON_EXE scripts/layout_picture.py $(B)/$(PICTURE_STAGE).def doc/flc_layout.png $(PICTURE_FLAGS)

# CI
# Function checks beside the flow through placement. Each stage stops on its own
# checks: unconstrained endpoints, unmatched SDC names, illegal macros and
# floating supplies.
ci: function error-sof early check-floorplan check-crossings four-state check-scan antenna-case

# BANDS AFTER THE TREE AND REPAIR
# The middle band at most 68% on the database written ahead of detailed
# routing, fill and decap left out. The same database must fail at a limit
# of 50%.
.PHONY: check-bands
check-bands: $(B)/route.odb
	$(PYTHON) scripts/check_floorplan.py $(B)/route_global.odb --after-tree
	status=0; $(PYTHON) scripts/check_floorplan.py $(B)/route_global.odb --after-tree --band-limit 0.5 \
	  > $(B)/check_bands_broken.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "check_floorplan --after-tree passed a 50% limit (exit $$status)"; exit 1; fi; \
	echo "check_floorplan --after-tree fails at a 50% limit, as it must"

# ROUTER VIOLATIONS BY AREA
# A report, not a check: the markers of the last detailed route by type, layer
# and 100 um square. It fails only on a missing or unreadable report.
.PHONY: drc-bins
drc-bins:
	$(PYTHON) scripts/drc_bins.py $(B)/route_drc.rpt | tee $(B)/route_drc_bins.txt

# THE KIT'S DECK WHERE THE MACROS MEET THE BLOCK
# Sign-off's drc group takes the kit's SRAMs as black boxes, so the kit's
# deck runs here on windows cut 10 um around each macro from the streamed
# layout, with the macros' own layout, pin shapes counted as metal. A copy of
# the first window with a via3 0.1 um beside one of the RAM's own must fail
# (exit 1).
GDS_DRC_GDS ?= $(B)/final.gds
.PHONY: gds-drc
gds-drc:
	$(PYTHON) scripts/gds_drc.py $(GDS_DRC_GDS) --top $(TOP) --work $(dir $(GDS_DRC_GDS))gds_drc --threads $(NUM_THREADS)
	status=0; $(PYTHON) scripts/gds_drc.py $(GDS_DRC_GDS) --top $(TOP) --work $(dir $(GDS_DRC_GDS))gds_drc_broken \
	  --threads $(NUM_THREADS) --windows 1 --inject > $(dir $(GDS_DRC_GDS))gds_drc_broken.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "gds_drc passed an injected via3 (exit $$status)"; exit 1; fi; \
	echo "gds_drc fails on an injected via3, as it must"

# ANTENNA RATIOS ON THE STREAMED LAYOUT
# check_antennas sees a macro only through its LEF and counts a driver or
# diode that only a higher metal joins. This takes each metal's partial side
# area ratio on the streamed layout, macros' metal and gates included, against
# the technology LEF's limits. The case in tests/cases/gds_antenna must give
# its bare inverter and not the one with a diode.
GDS_ANTENNA_DB ?= $(B)/final.odb
.PHONY: gds-antenna antenna-case
gds-antenna:
	PROBE_DB=$(GDS_ANTENNA_DB) PROBE_OUT=$(dir $(GDS_ANTENNA_DB))antenna_probes.txt openroad -python -exit scripts/antenna_probes.py
	$(PYTHON) scripts/gds_antenna.py $(basename $(GDS_ANTENNA_DB)).gds --top $(TOP) --probes $(dir $(GDS_ANTENNA_DB))antenna_probes.txt \
	  --work $(dir $(GDS_ANTENNA_DB))gds_antenna --threads $(NUM_THREADS)

antenna-case:
	$(PYTHON) tests/cases/gds_antenna/make_case.py build/antenna_case
	status=0; $(PYTHON) scripts/gds_antenna.py build/antenna_case/antenna_case.gds --top antenna_case \
	  --probes build/antenna_case/probes.txt --work build/antenna_case/work --threads 2 | tee build/antenna_case/result.txt || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'bare_inverter/A (net bare_input): [0-9]* on met3, against 400 ' build/antenna_case/result.txt \
	  || grep -q guarded build/antenna_case/result.txt; then echo "gds_antenna misjudged its case (exit $$status)"; exit 1; fi; \
	echo "gds_antenna gives the bare inverter on met3 and passes the one with a diode, as it must"

# The router's pin access to the turned phasor RAMs on a cut-down copy of the
# global-route database: route; patch, route and patch as the ECO stage does;
# the checker afresh on the result (about five minutes). Prints the marker
# counts by type.
PROBE_DIR = $(B)/pin_probe
.PHONY: pin-access-probe
pin-access-probe: $(B)/route_global.odb
	PROBE_DB=$(B)/route_global.odb PROBE_DIR=$(PROBE_DIR) $(OPENROAD) scripts/pin_access_probe.tcl 2>&1 | tee $(PROBE_DIR).log | grep -E '^PROBE|ERROR|Error'
	PROBE_DIR=$(PROBE_DIR) PROBE_PATCH=1 $(OPENROAD) scripts/pin_access_probe.tcl 2>&1 | tee -a $(PROBE_DIR).log | grep -E '^PROBE|ERROR|Error'
	PROBE_DIR=$(PROBE_DIR) PROBE_CHECK=$(PROBE_DIR)/probe_patched.odb $(OPENROAD) scripts/pin_access_probe.tcl >> $(PROBE_DIR).log 2>&1
	@echo "router, after 8 rounds:"; grep -h 'violation type' $(PROBE_DIR)/probe_drc.rpt | sort | uniq -c
	@echo "checker afresh, patched, routed and patched:"; grep -h 'violation type' $(PROBE_DIR)/probe_check_drc.rpt | sort | uniq -c

# SIGN-OFF
# Every stage to GDS, the views, the whole sign-off and the project's own checks
# for rev A, then rev B's ECO on rev A's routed database, its own checks and its
# sign-off
# Every check runs, whatever the one before it found. SIGNOFF_FLAGS=--record
# writes the figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: finish views
	status=0; \
	for target in check-floorplan check-bands check-crossings four-state check-clocks drc-bins gds-drc gds-antenna; do $(MAKE) $$target || status=1; done; \
	$(MAKE) check-scan SCAN_NETLIST=$(B)/final.v || status=1; \
	signoff run signoff/flc.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) signoff-revb || status=1; \
	exit $$status

clean:
	rm -rf $(B)

# CLOCK TREES AND HOLD BUFFERS
# The extracted parasitics are used where finish has written both. The broken
# copies must fail (exit 1), and exit 2 means the break went unseen.
CLOCK_SPEF = $(if $(and $(wildcard $(B)/final_ss_100C_1v60.spef),$(wildcard $(B)/final_ff_n40C_1v95.spef)),\
  --spef ss=$(B)/final_ss_100C_1v60.spef --spef ff=$(B)/final_ff_n40C_1v95.spef)

.PHONY: check-clocks
check-clocks: $(B)/final.odb
	$(PYTHON) scripts/check_clocks.py $(B)/final.odb $(CLOCK_SPEF)
	for target in skew slew hold; do \
	  status=0; \
	  $(PYTHON) scripts/check_clocks.py $(B)/final.odb --perturb $$target --work $(B)/check_clocks \
	    > $(B)/check_clocks_$$target.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check_clocks missed a broken $$target (exit $$status)"; exit 1; fi; \
	  echo "check_clocks fails on a broken $$target, as it must"; \
	done

# CROSSING PATHS
# The worst setup slack at ss of the paths across a macro row, at global route
# on the tree (CROSSING_STAGE=cts) or on the routed design with its extracted
# ss parasitics (CROSSING_STAGE=final). A report, not a check.
CROSSING_STAGE ?= cts
.PHONY: crossing-slack
.PHONY: sram-pin-slew
sram-pin-slew: $(B)/final.odb
	SLEW_DB=$(B)/final.odb SLEW_SPEF_SS=$(B)/final_ss_100C_1v60.spef \
	  $(OPENROAD) scripts/sram_pin_slew.tcl 2>&1 | tee $(B)/sram_pin_slew.log | grep -E '^SRAM_SLEW|ERROR|Error'

crossing-slack: $(B)/$(CROSSING_STAGE).odb
	CROSSING_DB=$(B)/$(CROSSING_STAGE).odb \
	  $(if $(filter final,$(CROSSING_STAGE)),CROSSING_SPEF_SS=$(B)/final_ss_100C_1v60.spef) \
	  $(OPENROAD) scripts/crossing_slack.tcl 2>&1 | tee $(B)/crossing_slack_$(CROSSING_STAGE).log | grep -E '^CROSSING|ERROR|Error'

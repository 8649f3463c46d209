# HAND-OFF VIEWS
# Each revision's views are written from its own routed database into
# $(HANDOFF_DIR)/<revision>, with logs and the check's broken copies under
# work/. The constraints of each mode are those that the revision's sign-off
# configuration lists.
REVISIONS ?= reva revb
HANDOFF_DIR ?= build/handoff
HANDOFF_SOURCE_reva ?= $(B)
HANDOFF_SOURCE_revb ?= build/$(TOP)_revb
HANDOFF_CONFIG_reva ?= signoff/$(TOP).toml
HANDOFF_CONFIG_revb ?= signoff/$(TOP)_revb.toml
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift

.PHONY: handoff
handoff: $(foreach revision,$(REVISIONS),$(HANDOFF_DIR)/$(revision)/$(TOP).sha256)

# $(1) revision, $(2) its routed build folder, $(3) its sign-off configuration
define handoff_revision
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/$(TOP),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

$(HANDOFF_DIR)/$(1)/$(TOP).gds $(HANDOFF_DIR)/$(1)/$(TOP).v: $(HANDOFF_DIR)/$(1)/$(TOP).%: $(2)/final.odb
	@mkdir -p $$(@D)/work
	cp $(2)/final.$$* $$@

$(HANDOFF_DIR)/$(1)/$(TOP).lef: $(2)/final.odb flow/handoff_lef.tcl
	@mkdir -p $$(@D)/work
	HANDOFF_SOURCE=$(2) HANDOFF_OUT=$$(@D) $$(OPENROAD) flow/handoff_lef.tcl > $$(@D)/work/lef.log 2>&1 \
	  || (tail -20 $$(@D)/work/lef.log; false)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).spef): \
  $(HANDOFF_DIR)/$(1)/$(TOP)_%.spef: $(2)/final.odb flow/handoff_spef.tcl
	@mkdir -p $$(@D)/work
	HANDOFF_SOURCE=$(2) HANDOFF_OUT=$$(@D) HANDOFF_CORNER=$$* $$(OPENROAD) flow/handoff_spef.tcl \
	  > $$(@D)/work/spef_$$*.log 2>&1 || (tail -20 $$(@D)/work/spef_$$*.log; false)

# One session per corner, with the views script of the flow
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(TOP)_$(corner).lib): \
  $(HANDOFF_DIR)/$(1)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(1)/$(TOP)_%.spef $(2)/final.odb flow/views.tcl flow/parasitics.tcl flow/mode_sdc.py $(3)
	sdc="$$$$($$(PYTHON) flow/mode_sdc.py $(3) func)"; \
	BUILD_DIR=$(2) VIEW_CORNER=$$* VIEW_DIR=$$(@D) VIEW_SPEF=$$< VIEW_SDC="$$$$sdc" \
	  $$(OPENROAD) flow/views.tcl > $$(@D)/work/lib_$$*.log 2>&1 || (tail -20 $$(@D)/work/lib_$$*.log; false)
	@! grep -E 'STA-[0-9]+\].*not found' $$(@D)/work/lib_$$*.log

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(TOP)_$(mode).sdc): \
  $(HANDOFF_DIR)/$(1)/$(TOP)_%.sdc: $(2)/final.odb $(2)/final_ss_100C_1v60.spef flow/handoff_sdc.tcl flow/parasitics.tcl flow/mode_sdc.py $(3)
	@mkdir -p $$(@D)/work
	sdc="$$$$($$(PYTHON) flow/mode_sdc.py $(3) $$*)"; \
	HANDOFF_SOURCE=$(2) HANDOFF_OUT=$$(@D) HANDOFF_MODE=$$* HANDOFF_SDC="$$$$sdc" \
	  $$(OPENROAD) flow/handoff_sdc.tcl > $$(@D)/work/sdc_$$*.log 2>&1 || (tail -20 $$(@D)/work/sdc_$$*.log; false)
	@! grep -E 'STA-[0-9]+\].*not found' $$(@D)/work/sdc_$$*.log

# Every view must exist and hold something, and the abstract and the timing
# views must match the interface. The copy with two west pins swapped and the
# copy without obstructions must fail on exactly that.
$(HANDOFF_DIR)/$(1)/$(TOP).sha256: $$(HANDOFF_VIEWS_$(1)) flow/handoff_check.tcl
	rm -f $$@
	status=0; for view in $$(HANDOFF_VIEWS_$(1)); do \
	  if [ ! -s $$$$view ]; then echo "handoff: $$$$view is missing or empty"; status=1; fi; \
	done; exit $$$$status
	HANDOFF_SOURCE=$(2) HANDOFF_LEF=$$(@D)/$(TOP).lef \
	  HANDOFF_LIBS="$$(filter %.lib,$$(HANDOFF_VIEWS_$(1)))" $$(OPENROAD) flow/handoff_check.tcl 2>&1 \
	  | tee $$(@D)/work/check.log | grep -E '^HANDOFF'
	sed -e 's/pix_in_data\[23\]/SWAPPED/g; s/pix_in_data\[22\]/pix_in_data[23]/g; s/SWAPPED/pix_in_data[22]/g' \
	  $$(@D)/$(TOP).lef > $$(@D)/work/swapped.lef
	awk '/^  OBS/ { skip = 1 } !skip { print } skip && /^  END$$$$/ { skip = 0 }' $$(@D)/$(TOP).lef > $$(@D)/work/open.lef
	for broken in swapped:'west edge order' open:'obstruction on met1'; do \
	  status=0; \
	  HANDOFF_SOURCE=$(2) HANDOFF_LEF=$$(@D)/work/$$$${broken%%:*}.lef HANDOFF_LIBS= $$(OPENROAD) flow/handoff_check.tcl \
	    > $$(@D)/work/check_$$$${broken%%:*}.log 2>&1 || status=$$$$?; \
	  if [ $$$$status -ne 1 ] || ! grep -q "^HANDOFF FAIL $$$${broken#*:}" $$(@D)/work/check_$$$${broken%%:*}.log; then \
	    echo "handoff_check missed the $$$${broken%%:*} abstract (exit $$$$status)"; exit 1; \
	  fi; \
	  echo "handoff_check fails on the $$$${broken%%:*} abstract, as it must"; \
	done
	cd $$(@D) && sha256sum $$(notdir $$(HANDOFF_VIEWS_$(1))) > $$(notdir $$@).new && mv $$(notdir $$@).new $$(notdir $$@)
	ls -l $$(HANDOFF_VIEWS_$(1))
endef

$(foreach revision,$(REVISIONS),$(eval $(call handoff_revision,$(revision),$(HANDOFF_SOURCE_$(revision)),$(HANDOFF_CONFIG_$(revision)))))

# FLAT TIMING
FLAT_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
FLAT_WORK = build/flat
FLAT_SPEF = $(FLAT_WORK)/spef
FLAT_TILE_RUN ?= build/signoff/fep_tile
FLAT_ENGINE_RUN ?= build/signoff/fep_engine
FLAT_NETLISTS = $(FLAT_TILE_RUN)/layout/final.v $(FLAT_ENGINE_RUN)/layout/final.v
FLAT_MODES = func shift

# Each corner is named as sign-off names it, beside the flow's Liberty set.
FLAT_CORNERS = SS:SLOW FF:FAST

# A session that runs past the hour has failed.
FLAT_STA = timeout 3600 env -u FEP_SCAN_FREE sta -no_init -no_splash -threads 4 -exit

# The tile's flow reads every SRAM macro of both levels, so its Liberty list
# serves the flat design. No Liberty view of the tile is among them.
flat_libs = MAKEFLAGS= make -s --no-print-directory -f $(FLAT_FLOW_HOME)/Makefile DESIGN_CONFIG=flow/fep_tile/config.mk \
  WORK_HOME=$(FLAT_WORK)/orfs print-$(1)_LIB_FILES | sed 's/^[A-Z]*_LIB_FILES: //'

# Both levels' SPEF of one corner, with the divider that the netlists are
# read with. Argument: sign-off corner.
define flat_spef
mkdir -p $(FLAT_SPEF) && \
awk -f scripts/flat_spef.awk $(FLAT_TILE_RUN)/parasitics/$(1).spef > $(FLAT_SPEF)/fep_tile_$(1).spef && \
awk -f scripts/flat_spef.awk $(FLAT_ENGINE_RUN)/parasitics/$(1).spef > $(FLAT_SPEF)/fep_engine_$(1).spef
endef

# One session. Arguments: mode, sign-off corner, flow corner, constraints,
# tile SPEF, log.
define flat_session
libs="$$($(call flat_libs,$(3)))"; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$$libs" FLAT_TOP=fep_engine FLAT_TILE=fep_tile \
  FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_SPEF=$(FLAT_SPEF)/fep_engine_$(2).spef FLAT_TILE_SPEF=$(5) \
  FLAT_SDC=$(4) FLAT_REPORT=$(FLAT_ENGINE_RUN)/report.json FLAT_LIB_DIR=$(FLAT_WORK)/lib \
  $(FLAT_STA) scripts/flat_timing.tcl > $(6) 2>&1
endef

.PHONY: flat-timing flat-timing-fault flat-timing-eco flat-timing-eco-fault \
  flat-timing-scan-en flat-timing-scan-en-fault flat-timing-scan-en-eco

# The constraints of one mode. FLAT_SDC_ADD names files that sign-off reads
# after the mode's own, as the second stepping's configurations do; they are
# joined into one file under FLAT_WORK. Argument: mode.
FLAT_SDC_ADD ?=
flat_sdc = $(if $(strip $(FLAT_SDC_ADD)),$(FLAT_WORK)/sdc/fep_engine_$(1).sdc,constraints/fep_engine_$(1).sdc)


# Every session runs, so that all tables print, and any one that fails fails
# the target.
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@$(if $(strip $(FLAT_SDC_ADD)),mkdir -p $(FLAT_WORK)/sdc && \
	  for mode in $(FLAT_MODES); do \
	    sdc=$(FLAT_WORK)/sdc/fep_engine_$$mode.sdc; \
	    cat constraints/fep_engine_$$mode.sdc $(FLAT_SDC_ADD) > $$sdc || exit 1; \
	    if [ -n "$(FLAT_ECO_CHECK)" ] && [ "$$(grep -c '^set_clock_uncertainty -hold 10 ' $$sdc)" != 1 ]; then \
	      echo "FLAT TIMING FAIL: the joined constraints of $$mode do not set the hold uncertainty of 10 ps once"; exit 1; \
	    fi; \
	  done,:)
	@status=0; \
	for pair in $(FLAT_CORNERS); do \
	  corner=$${pair%%:*}; liberty=$${pair##*:}; \
	  $(call flat_spef,$${corner}) || { echo "$$corner  FLAT TIMING FAIL: SPEF of $$corner cannot be read"; status=1; continue; }; \
	  for mode in $(FLAT_MODES); do \
	    log=$(FLAT_WORK)/$${mode}_$${corner}.log; \
	    $(call flat_session,$${mode},$${corner},$${liberty},$(call flat_sdc,$${mode}),$(FLAT_SPEF)/fep_tile_$${corner}.spef,$${log}) \
	      || status=1; \
	    sed -n '/^figure /,/^$$/p' $$log | sed "s/^/$$mode $$corner  /"; \
	    grep -E '^(FLAT TIMING|session time)' $$log | sed "s/^/$$mode $$corner  /"; \
	  done; \
	done; \
	exit $$status

# FAULTS
# Hold uncertainty is raised to 500 ps in a copy of the functional
# constraints, far beyond any hold slack, and one loaded net loses its
# parasitics in a copy of the tile's SPEF. Each session must fail on the
# figure that its fault plants, and not for another reason.
FLAT_FAULT = $(FLAT_WORK)/fault

define flat_expect
	@if $(1); then \
	  cat $(2); echo "flat timing passed a faulty input"; exit 1; \
	fi; \
	cat $(2); \
	if grep -Eq '$(3)' $(2); then \
	  echo "flat timing failed on the planted fault, as it must"; \
	else \
	  echo "flat timing failed, but not on the planted fault"; exit 1; \
	fi
endef

# The fault runs write their SPEF apart, since make signoff runs them beside
# flat-timing, which rewrites its own.
flat-timing-fault: FLAT_SPEF = $(FLAT_FAULT)/spef
flat-timing-fault:
	@mkdir -p $(FLAT_FAULT)
	$(call flat_spef,FF)
	sed 's/^set_clock_uncertainty -hold 5 /set_clock_uncertainty -hold 500 /' constraints/fep_engine_func.sdc \
	  > $(FLAT_FAULT)/hold.sdc
	@test "$$(grep -c '^set_clock_uncertainty -hold 500 ' $(FLAT_FAULT)/hold.sdc)" = 1 || \
	  { echo "the hold fault was not planted"; exit 1; }
	$(call flat_expect,$(call flat_session,func,FF,FAST,$(FLAT_FAULT)/hold.sdc,$(FLAT_SPEF)/fep_tile_FF.spef,$(FLAT_FAULT)/hold.log),$(FLAT_FAULT)/hold.log,^hold WNS .* FAIL$$)
	awk -f scripts/flat_drop_net.awk $(FLAT_SPEF)/fep_tile_FF.spef > $(FLAT_FAULT)/tile_FF.spef
	$(call flat_expect,$(call flat_session,func,FF,FAST,constraints/fep_engine_func.sdc,$(FLAT_FAULT)/tile_FF.spef,$(FLAT_FAULT)/spef.log),$(FLAT_FAULT)/spef.log,^unannotated drivers .* FAIL$$)

# SECOND STEPPING
# The same sessions on the second stepping's sign-off runs, with its hold
# uncertainty of 10 ps read after each mode's constraints, as its sign-off
# configurations read them. The joined constraints must carry that line
# once, or the target fails before any session.
FLAT_ECO_WORK = build/flat-eco

flat-timing-eco:
	@$(MAKE) --no-print-directory flat-timing FLAT_WORK=$(FLAT_ECO_WORK) \
	  FLAT_TILE_RUN=build/signoff/fep_tile-eco FLAT_ENGINE_RUN=build/signoff/fep_engine-eco \
	  FLAT_SDC_ADD=$(or $(FLAT_ECO_SDC),constraints/fep_engine_eco.sdc) FLAT_ECO_CHECK=1

flat-timing-eco-fault:
	@mkdir -p $(FLAT_ECO_WORK)/fault
	grep -v '^set_clock_uncertainty -hold 10 ' constraints/fep_engine_eco.sdc > $(FLAT_ECO_WORK)/fault/eco.sdc
	@if $(MAKE) --no-print-directory flat-timing-eco FLAT_ECO_SDC=$(FLAT_ECO_WORK)/fault/eco.sdc \
	    FLAT_ECO_WORK=$(FLAT_ECO_WORK)/fault > $(FLAT_ECO_WORK)/fault/run.log 2>&1; then \
	  cat $(FLAT_ECO_WORK)/fault/run.log; echo "flat timing of the second stepping passed without its hold uncertainty"; exit 1; \
	fi; \
	cat $(FLAT_ECO_WORK)/fault/run.log; \
	if grep -q '^FLAT TIMING FAIL: the joined constraints' $(FLAT_ECO_WORK)/fault/run.log; then \
	  echo "flat timing of the second stepping failed on the missing hold uncertainty, as it must"; \
	else \
	  echo "flat timing of the second stepping failed, but not on the missing hold uncertainty"; exit 1; \
	fi

# SCAN ENABLE
# No mode times scan_en: the functional constraints hold it at 0 and the
# shift constraints at 1. These sessions read the shift constraints and then
# constraints/fep_engine_scan_en.sdc, which frees it and launches it from a
# virtual clock of the shift period, as the scan test protocol allows, and
# they judge every path from it and that every scan enable pin is reached.
# Each stepping's sessions keep their own folder, since make signoff runs them beside
# the other sessions. FLAT_SCAN_EN_SDC replaces the scan enable's
# constraints for the fault runs.
FLAT_SCAN_EN_WORK ?= build/flat-scan-en
FLAT_SCAN_EN_SDC ?= constraints/fep_engine_scan_en.sdc

flat-timing-scan-en:
	@mkdir -p $(FLAT_SCAN_EN_WORK)
	@cat constraints/fep_engine_shift.sdc $(FLAT_SDC_ADD) $(FLAT_SCAN_EN_SDC) > $(FLAT_SCAN_EN_WORK)/shift.sdc
	@status=0; \
	for pair in $(FLAT_CORNERS); do \
	  corner=$${pair%%:*}; liberty=$${pair##*:}; \
	  $(call flat_spef,$${corner}) || { echo "$$corner  FLAT TIMING FAIL: SPEF of $$corner cannot be read"; status=1; continue; }; \
	  log=$(FLAT_SCAN_EN_WORK)/scan_en_$${corner}.log; \
	  export FLAT_SCAN_EN=scan_en; \
	  $(call flat_session,shift,$${corner},$${liberty},$(FLAT_SCAN_EN_WORK)/shift.sdc,$(FLAT_SPEF)/fep_tile_$${corner}.spef,$${log}) \
	    || status=1; \
	  sed -n '/^figure /,/^$$/p' $$log | sed "s/^/scan_en $$corner  /"; \
	  grep -E '^(FLAT TIMING|session time)' $$log | sed "s/^/scan_en $$corner  /"; \
	done; \
	exit $$status
flat-timing-scan-en: FLAT_WORK = $(FLAT_SCAN_EN_WORK)

# The same on the second stepping, whose ECO may buffer the scan enable's
# nets, with its 10 ps hold uncertainty read after the shift constraints.
flat-timing-scan-en-eco:
	@$(MAKE) --no-print-directory flat-timing-scan-en FLAT_SCAN_EN_WORK=build/flat-eco-scan-en \
	  FLAT_TILE_RUN=build/signoff/fep_tile-eco FLAT_ENGINE_RUN=build/signoff/fep_engine-eco \
	  FLAT_SDC_ADD=constraints/fep_engine_eco.sdc

# Two faults at the slow corner: scan_en changing 2 ns before a shift edge,
# which the scan tree cannot meet, and one scan enable pin cut from it by a
# false path, which must be counted as untimed.
FLAT_SCAN_EN_FAULT = build/flat-scan-en-fault

flat-timing-scan-en-fault:
	@mkdir -p $(FLAT_SCAN_EN_FAULT)
	sed 's/^set_input_delay -max 0 -clock scan_clk /set_input_delay -max 8000 -clock scan_clk /' \
	  constraints/fep_engine_scan_en.sdc > $(FLAT_SCAN_EN_FAULT)/late.sdc
	@test "$$(grep -c '^set_input_delay -max 8000 -clock scan_clk ' $(FLAT_SCAN_EN_FAULT)/late.sdc)" = 1 || \
	  { echo "the late fault was not planted"; exit 1; }
	{ cat constraints/fep_engine_scan_en.sdc; \
	  echo 'set_false_path -from [get_ports scan_en] -to [lindex [get_pins -hierarchical */SE] 0]'; } \
	  > $(FLAT_SCAN_EN_FAULT)/cut.sdc
	$(call flat_expect,$(MAKE) --no-print-directory flat-timing-scan-en FLAT_CORNERS=SS:SLOW \
	  FLAT_SCAN_EN_WORK=$(FLAT_SCAN_EN_FAULT)/late FLAT_SCAN_EN_SDC=$(FLAT_SCAN_EN_FAULT)/late.sdc \
	  > $(FLAT_SCAN_EN_FAULT)/late.log 2>&1,$(FLAT_SCAN_EN_FAULT)/late.log,^scan_en SS  scan_en setup WNS .* FAIL$$)
	$(call flat_expect,$(MAKE) --no-print-directory flat-timing-scan-en FLAT_CORNERS=SS:SLOW \
	  FLAT_SCAN_EN_WORK=$(FLAT_SCAN_EN_FAULT)/cut FLAT_SCAN_EN_SDC=$(FLAT_SCAN_EN_FAULT)/cut.sdc \
	  > $(FLAT_SCAN_EN_FAULT)/cut.log 2>&1,$(FLAT_SCAN_EN_FAULT)/cut.log,^scan_en SS  scan enables untimed +1 .* FAIL$$)

# SCAN SHIFT SIMULATION
FLOW_HOME ?= /opt/orfs/flow
SCAN_WORK = build/scan
SCAN_TILE_NETLIST ?= build/fep_tile/results/asap7/fep_tile/base/6_final.v
SCAN_ENGINE_NETLIST ?= build/fep_engine/results/asap7/fep_engine/repair/6_final.v

# Cell models come from the typical Liberty of every threshold voltage. The
# clock gate has no function there, so scripts/scan_shift_icg.v models it.
SCAN_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS = $(filter-out %FAKE.lib,$(foreach vt,RVT LVT SLVT,$(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_*.lib*)))

$(SCAN_WORK)/cells.v: $(SCAN_LIBS)
	@test -n "$(SCAN_LIBS)" || { echo "no Liberty in $(SCAN_LIB_DIR)"; exit 1; }
	@mkdir -p $(SCAN_WORK)
	yosys -q -l $(SCAN_WORK)/cells.log -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	mv $@.tmp $@

.PHONY: scan-shift scan-shift-tile scan-shift-engine scan-shift-fault scan-netlists

SCAN_SHIFT = SCAN_CELLS=$(SCAN_WORK)/cells.v bash scripts/scan_shift.sh

# Both levels run even when the first fails.
scan-shift: $(SCAN_WORK)/cells.v
	@status=0; \
	$(SCAN_SHIFT) $(SCAN_WORK)/fep_tile fep_tile $(SCAN_TILE_NETLIST) || status=1; \
	$(SCAN_SHIFT) $(SCAN_WORK)/fep_engine fep_engine $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST) || status=1; \
	exit $$status

scan-shift-tile: $(SCAN_WORK)/cells.v
	$(SCAN_SHIFT) $(SCAN_WORK)/fep_tile fep_tile $(SCAN_TILE_NETLIST)

scan-shift-engine: $(SCAN_WORK)/cells.v
	$(SCAN_SHIFT) $(SCAN_WORK)/fep_engine fep_engine $(SCAN_ENGINE_NETLIST) $(SCAN_TILE_NETLIST)

# The check must fail on every corrupted copy of the tile netlist that
# scripts/scan_shift_fault.tcl writes. A clock gate with its test enable tied
# low passes the trace and must fail in the shift. The last run keeps the
# clean netlist and moves the return of scan_en to 0.5 ns before the first
# unload edge, which only the protocol check can see.
SCAN_FAULT_NETLIST ?= $(SCAN_TILE_NETLIST)
SCAN_FAULT_TOP ?= fep_tile
SCAN_FAULTS = swap open clock tie gate

scan-shift-fault: $(SCAN_WORK)/cells.v
	@$(SCAN_SHIFT) $(SCAN_WORK)/fault_clean $(SCAN_FAULT_TOP) $(SCAN_FAULT_NETLIST) > /dev/null || \
	  { echo "the check fails on the netlist before it is corrupted"; exit 1; }
	@for fault in $(SCAN_FAULTS); do \
	  tclsh scripts/scan_shift_fault.tcl -netlist $(SCAN_FAULT_NETLIST) -order $(SCAN_WORK)/fault_clean/chain_order.txt \
	    -case $$fault -out $(SCAN_WORK)/fault_$$fault.v || exit 1; \
	  if $(SCAN_SHIFT) $(SCAN_WORK)/fault_$$fault $(SCAN_FAULT_TOP) $(SCAN_WORK)/fault_$$fault.v \
	      > $(SCAN_WORK)/fault_$$fault.log; then \
	    echo "scan check passed the netlist with fault '$$fault'"; exit 1; \
	  fi; \
	  grep -E "^FAIL|SCAN SHIFT FAIL" $(SCAN_WORK)/fault_$$fault.log; \
	  echo "scan check failed with fault '$$fault', as it must"; \
	done
	@if SCAN_PLUSARGS=+scan_en_late=9.5 $(SCAN_SHIFT) $(SCAN_WORK)/fault_protocol $(SCAN_FAULT_TOP) $(SCAN_FAULT_NETLIST) \
	    > $(SCAN_WORK)/fault_protocol.log; then \
	  echo "scan check passed scan_en 0.5 ns before a shift edge"; exit 1; \
	fi; \
	grep -E "^FAIL|SCAN SHIFT FAIL" $(SCAN_WORK)/fault_protocol.log; \
	if grep -q "^FAIL scan_en changed" $(SCAN_WORK)/fault_protocol.log; then \
	  echo "scan check failed with scan_en 0.5 ns before a shift edge, as it must"; \
	else \
	  echo "scan check failed with scan_en 0.5 ns before a shift edge, but not on the protocol"; exit 1; \
	fi

# Netlists of the placed databases, for use before the final ones exist:
#   make scan-shift SCAN_TILE_NETLIST=build/scan/fep_tile_place.v SCAN_ENGINE_NETLIST=build/scan/fep_engine_place.v
scan-netlists:
	@mkdir -p $(SCAN_WORK)
	SCAN_DB=build/fep_tile/results/asap7/fep_tile/base/3_place.odb SCAN_NETLIST=$(SCAN_WORK)/fep_tile_place.v \
	  openroad -no_init -exit -threads 1 scripts/scan_shift_netlist.tcl
	SCAN_DB=build/fep_engine/results/asap7/fep_engine/base/3_place.odb SCAN_NETLIST=$(SCAN_WORK)/fep_engine_place.v \
	  openroad -no_init -exit -threads 1 scripts/scan_shift_netlist.tcl

CHECKS_DIR := build/checks
CHECKS_PYTHON ?= python3 -B

.PHONY: checks xcheck ring-powerup scan-sim vt-share check-faults xcheck-fault ring-powerup-fault scan-sim-fault \
  vt-share-fault
checks: xcheck ring-powerup scan-sim vt-share

# RUN AND JUDGE
# A check passes when its run exits 0 and its closing line counts no failure. A fault case passes only when the check
# ran to its closing line, counted a failure and named the planted fault, since a run that stops early proves nothing.
define run_check
status=0; $(1) > $(2) 2>&1 || status=$$?; \
grep -E '^(FAIL|FATAL|[0-9]+ passed, [0-9]+ failed$$)|error' $(2) || tail -20 $(2); \
test $$status -eq 0 && grep -qE '^[0-9]+ passed, 0 failed$$' $(2)
endef

define expect_failure
status=0; $(1) > $(2) 2>&1 || status=$$?; \
grep -E '^(FAIL|FATAL|[0-9]+ passed, [0-9]+ failed$$)|error' $(2) || tail -20 $(2); \
test $$status -ne 0 && grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(2) \
  && grep -qE '$(3)' $(2) && grep -qE '$(4)' $(2) && echo "faults seen as planted"
endef

define need_simulator
@test -n "$(SIMULATE)" || (echo "SIMULATE is not set; it comes from the tools include" >&2; exit 1)
endef

# FOUR-STATE RESET SIMULATION
# The simulator starts every variable at X. The sensor and SRAM models come from the bench, with the sensor's model in
# place of its empty RTL shell. Both orders of release at power-up are run, each on the RTL and on a flat netlist of
# word-level cells written from it. The netlist run is needed because the RTL takes an unknown condition as false and
# keeps a flop's value, where the netlist's multiplexer gives X, as a real flop's power-up value can go either way.
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_RTL ?= $(filter-out rtl/thermal_sensor.sv,$(sort $(wildcard rtl/*.sv)))
XCHECK_MODELS := tb/sensor_stimulus_pkg.sv $(sort $(wildcard tb/models/*.v)) tb/models/thermal_sensor_model.sv
XCHECK_ORDERS := ring_first core_first
WORD_CELLS := $(shell yosys-config --datdir 2>/dev/null)/simlib.v
sources = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
xcheck_files = tests/reset_xcheck_tb.sv $(XCHECK_MODELS) $(call sources,$(1))
xcheck_netlist_files = tests/reset_xcheck_tb.sv $(XCHECK_MODELS) $(WORD_CELLS) $(1)

define need_word_cells
@test -f $(WORD_CELLS) || (echo "no word-level cell models at '$(WORD_CELLS)'" >&2; exit 1)
endef

# $(1) the netlist, $(2) the sources
define word_netlist
mkdir -p $(dir $(1))
@echo "word-level netlist $(1)"
@$(call WORD_NETLIST,$(1),$(call sources,$(2))) > $(1).log 2>&1 || (tail -20 $(1).log; exit 1)
endef

# $(1) the sources, $(2) the netlist, $(3) the folder of the logs
define xcheck_runs
failed=0; for order in $(XCHECK_ORDERS); do \
  echo "RTL, $$order"; \
  ($(call run_check,$(SIMULATE) $(call xcheck_files,$(1)) +order=$$order,$(3)/rtl_$$order.log)) || failed=1; \
  echo "netlist, $$order"; \
  ($(call run_check,$(SIMULATE) $(call xcheck_netlist_files,$(2)) +order=$$order,$(3)/netlist_$$order.log)) \
    || failed=1; \
done; test $$failed -eq 0
endef

xcheck:
	$(need_simulator)
	$(need_word_cells)
	$(call word_netlist,$(XCHECK_DIR)/netlist/$(TOP).v,$(XCHECK_RTL))
	@$(call xcheck_runs,$(XCHECK_RTL),$(XCHECK_DIR)/netlist/$(TOP).v,$(XCHECK_DIR))

# Each fault case runs one order of the bench on the RTL or its netlist, with the files that its patch names copied
# under the build folder and patched: the credit counter without its reset, the clock gate wrapper without the reset
# in its enable, so that gated flops miss the reset, and the ring node and port with a core reset report that a
# power-up value can end and a handshake that runs ahead of its reset.
RING_FAULT := ring_report_from_power_up
RING_FAULT_FILES := ring_node.sv ring_port.sv

# $(1) the folder, $(2) the case, $(3) the files it patches
define patch_copy
rm -rf $(1)
mkdir -p $(1)/rtl
cp $(addprefix rtl/,$(3)) $(1)/rtl/
patch --quiet --forward --reject-file=- -d $(1) -p1 < tests/cases/$(2).patch
endef

patched = $(foreach file,$(3),$(if $(filter $(notdir $(file)),$(2)),$(1)/rtl/$(notdir $(file)),$(file)))

# $(1) the case, $(2) the files it patches, $(3) the order, $(4) the line that the check must print
define xcheck_fault
$(call patch_copy,$(XCHECK_DIR)/$(1),$(1),$(2))
@$(call expect_failure,$(SIMULATE) $(call xcheck_files,$(call patched,$(XCHECK_DIR)/$(1),$(2),$(XCHECK_RTL))) \
  +order=$(3),$(XCHECK_DIR)/$(1)/run.log,$(4))
endef

define xcheck_netlist_fault
$(call patch_copy,$(XCHECK_DIR)/$(1),$(1),$(2))
$(call word_netlist,$(XCHECK_DIR)/$(1)/$(TOP).v,$(call patched,$(XCHECK_DIR)/$(1),$(2),$(XCHECK_RTL)))
@$(call expect_failure,$(SIMULATE) $(call xcheck_netlist_files,$(XCHECK_DIR)/$(1)/$(TOP).v) +order=$(3), \
  $(XCHECK_DIR)/$(1)/run.log,$(4))
endef

xcheck-fault:
	$(need_simulator)
	$(need_word_cells)
	$(call xcheck_fault,reset_xcheck_unreset_credit,credit_grant.sv,ring_first,^FAIL .*east_rx_credit unknown)
	$(call xcheck_fault,reset_xcheck_gate_without_reset,clock_gate.sv,ring_first,^FAIL .*east_tx_keep unknown)
	$(call xcheck_netlist_fault,$(RING_FAULT),$(RING_FAULT_FILES),core_first,^FAIL both resets. core first: west_tx)

# POWER-UP RING HANDSHAKE
# The bench forces one failing power-up state of the ring handshake for 10 ps, releases rst_n first and reads the
# configuration registers back through the ring.
POWERUP_DIR := $(CHECKS_DIR)/ring_powerup
powerup_files = tests/ring_powerup_tb.sv $(XCHECK_MODELS) $(call sources,$(1))

ring-powerup:
	$(need_simulator)
	mkdir -p $(POWERUP_DIR)
	@$(call run_check,$(SIMULATE) $(call powerup_files,$(XCHECK_RTL)),$(POWERUP_DIR)/run.log)

# The fault case is the ring node and port of the xcheck case above.
POWERUP_FAULT_DIR := $(POWERUP_DIR)/$(RING_FAULT)
POWERUP_FAULT_RTL = $(call patched,$(POWERUP_FAULT_DIR),$(RING_FAULT_FILES),$(XCHECK_RTL))
POWERUP_FAULT_RUN = $(SIMULATE) $(call powerup_files,$(POWERUP_FAULT_RTL))

ring-powerup-fault:
	$(need_simulator)
	$(call patch_copy,$(POWERUP_FAULT_DIR),$(RING_FAULT),$(RING_FAULT_FILES))
	@$(call expect_failure,$(POWERUP_FAULT_RUN),$(POWERUP_FAULT_DIR)/run.log,^FAIL the core served,^FAIL HOPID)

# SCAN SHIFT SIMULATION
# The kit models RVT cells only. Their LVT and SLVT twins are made by name under the build folder, without the
# primitives, which the RVT files already define.
SCAN_NETLIST ?= build/pnr/3_place.v
SCAN_CHAINS := 16
SCAN_DIR := $(CHECKS_DIR)/scan
CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
TWIN_MODELS := $(SCAN_DIR)/cells/asap7_L.v $(SCAN_DIR)/cells/asap7_SL.v
SCAN_MODELS := tb/sensor_stimulus_pkg.sv $(sort $(wildcard tb/models/fakeram*.v)) tb/models/thermal_sensor_model.sv
scan_files = tests/scan_shift_tb.sv $(CELL_MODELS) $(TWIN_MODELS) $(SCAN_MODELS) $(1)

$(SCAN_DIR)/cells/asap7_%.v: $(CELL_MODELS)
	@test -n "$(CELL_MODELS)" || (echo "no kit cell models under FLOW_HOME ('$(FLOW_HOME)')" >&2; exit 1)
	mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@

scan-sim: $(TWIN_MODELS)
	$(need_simulator)
	@test -f $(SCAN_NETLIST) || (echo "scan-sim: no netlist $(SCAN_NETLIST)" >&2; exit 1)
	$(CHECKS_PYTHON) tests/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --output $(SCAN_DIR)/chains.txt --order $(SCAN_DIR)/order.txt
	@$(call run_check,$(SIMULATE) $(call scan_files,$(SCAN_NETLIST)) +chains=$(SCAN_DIR)/chains.txt,$(SCAN_DIR)/run.log)

# The fault case ties low, in a copy of the netlist, the scan input of chain 3's middle flop, which the walk sees, and
# the scan enable of chain 9's, which only the simulation sees.
SCAN_FAULT_DIR := $(SCAN_DIR)/fault
SCAN_FAULT_RUN = $(SIMULATE) $(call scan_files,$(SCAN_FAULT_DIR)/cut.v) +chains=$(SCAN_FAULT_DIR)/chains.txt

scan-sim-fault: $(TWIN_MODELS)
	$(need_simulator)
	@test -f $(SCAN_NETLIST) || (echo "scan-sim-fault: no netlist $(SCAN_NETLIST)" >&2; exit 1)
	mkdir -p $(SCAN_FAULT_DIR)
	$(CHECKS_PYTHON) tests/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --output $(SCAN_FAULT_DIR)/intact_chains.txt --order $(SCAN_FAULT_DIR)/intact_order.txt > /dev/null
	$(CHECKS_PYTHON) tests/cases/cut_scan_chain.py $(SCAN_NETLIST) --order $(SCAN_FAULT_DIR)/intact_order.txt \
	  --cut 3:SI --cut 9:SE --output $(SCAN_FAULT_DIR)/cut.v
	$(CHECKS_PYTHON) tests/scan_chains.py $(SCAN_FAULT_DIR)/cut.v --chains $(SCAN_CHAINS) \
	  --output $(SCAN_FAULT_DIR)/chains.txt
	@$(call expect_failure,$(SCAN_FAULT_RUN),$(SCAN_FAULT_DIR)/run.log,^FAIL chain 3:,^FAIL chain 9:)

# SLVT SHARE
VT_NETLIST ?= build/pnr/3_place.v
VT_LIMIT_PCT := 35

vt-share:
	@test -f $(VT_NETLIST) || (echo "vt-share: no netlist $(VT_NETLIST)" >&2; exit 1)
	$(CHECKS_PYTHON) tests/vt_share.py $(VT_NETLIST) --limit $(VT_LIMIT_PCT)

VT_FAULT_RUN = $(CHECKS_PYTHON) tests/vt_share.py tests/cases/vt_share_slvt_heavy.v --limit $(VT_LIMIT_PCT)

vt-share-fault:
	mkdir -p $(CHECKS_DIR)/vt_share
	@$(call expect_failure,$(VT_FAULT_RUN),$(CHECKS_DIR)/vt_share/fault.log,^FAIL SLVT share)

check-faults: xcheck-fault ring-powerup-fault scan-sim-fault vt-share-fault

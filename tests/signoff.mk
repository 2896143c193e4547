# FINAL LAYOUT
FINAL_DEF ?= $(PNR_DIR)/final.def
FINAL_NETLIST ?= $(PNR_DIR)/final.v
FINAL_SPEF ?= $(PNR_DIR)/final.spef
FINAL_FAST_SPEF ?= $(wildcard $(PNR_DIR)/final_fast.spef)
OWN_SIGNOFF_DIR := $(CHECKS_DIR)/signoff
CHECKS_LAYOUT = openroad -no_init -exit

define need_file
@test -f $(1) || (echo "$@: no file $(1)" >&2; exit 1)
endef

.PHONY: clock-report utilization sensor-ir own-signoff own-signoff-eco
.PHONY: clock-report-fault utilization-fault sensor-ir-fault own-signoff-faults

# CLOCK TREE
# Insertion delay, skew and clock-pin slew at each corner, and the port registers against the mean arrival. The final
# layout is timed with its SPEF, and any other DEF with wires estimated from placement.
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_SPEF ?= $(if $(filter $(FINAL_DEF),$(CLOCK_DEF)),$(FINAL_SPEF))
CLOCK_FAST_SPEF ?= $(or $(FINAL_FAST_SPEF),$(CLOCK_SPEF))
CLOCK_DIR := $(CHECKS_DIR)/clock_report
clock_run = CLOCK_DEF=$(1) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SPEF_FAST=$(CLOCK_FAST_SPEF) \
  $(CHECKS_LAYOUT) tests/clock_report.tcl

clock-report:
	$(call need_file,$(CLOCK_DEF))
	$(if $(CLOCK_SPEF),$(call need_file,$(CLOCK_SPEF)))
	mkdir -p $(CLOCK_DIR)
	@$(call run_check,$(call clock_run,$(CLOCK_DEF)),$(CLOCK_DIR)/run.log)

# The fault case puts twelve buffers before the clock pin of one SRAM, which then comes after its flops.
CLOCK_FAULT_DEF := $(CLOCK_DIR)/fault/late_sram.def
CLOCK_FAULT_SLOW := ^FAIL  u_down_buffer\.bank0_low\.u_macro clock pin -[0-9.]+ ps ahead
CLOCK_FAULT_FAST := ^[0-9]+ passed, 1 failed$$
CLOCK_FAULT_RUN = $(call clock_run,$(CLOCK_FAULT_DEF))

clock-report-fault:
	$(call need_file,$(CLOCK_DEF))
	mkdir -p $(dir $(CLOCK_FAULT_DEF))
	GOOD_DEF=$(CLOCK_DEF) FAULTY_DEF=$(CLOCK_FAULT_DEF) $(CHECKS_LAYOUT) tests/cases/clock_late_sram.tcl \
	  > $(CLOCK_DIR)/fault/plant.log 2>&1
	@$(call expect_failure,$(CLOCK_FAULT_RUN),$(CLOCK_DIR)/fault/run.log,$(CLOCK_FAULT_SLOW),$(CLOCK_FAULT_FAST))

# UTILIZATION
UTILIZATION_DEF ?= $(PLACED_DEF)
UTILIZATION_DIR := $(CHECKS_DIR)/utilization
UTILIZATION_FAULT_DEF := $(UTILIZATION_DIR)/fault/extra_cells.def
UTILIZATION_FAULT_RUN = UTILIZATION_DEF=$(UTILIZATION_FAULT_DEF) $(CHECKS_LAYOUT) tests/utilization.tcl
UTILIZATION_FAULT_LOG = $(UTILIZATION_DIR)/fault/run.log
UTILIZATION_MISS := ^FAIL  utilization
UTILIZATION_HIGH := ^utilization_pct (5[4-9]|[6-9][0-9])

utilization:
	$(call need_file,$(UTILIZATION_DEF))
	mkdir -p $(UTILIZATION_DIR)
	@$(call run_check,UTILIZATION_DEF=$(UTILIZATION_DEF) $(CHECKS_LAYOUT) tests/utilization.tcl,$(UTILIZATION_DIR)/run.log)

utilization-fault:
	$(call need_file,$(UTILIZATION_DEF))
	mkdir -p $(dir $(UTILIZATION_FAULT_DEF))
	GOOD_DEF=$(UTILIZATION_DEF) FAULTY_DEF=$(UTILIZATION_FAULT_DEF) \
	  $(CHECKS_LAYOUT) tests/cases/utilization_extra_cells.tcl > $(UTILIZATION_DIR)/fault/plant.log 2>&1
	@$(call expect_failure,$(UTILIZATION_FAULT_RUN),$(UTILIZATION_FAULT_LOG),$(UTILIZATION_MISS),$(UTILIZATION_HIGH))

# SENSOR SUPPLY
SENSOR_IR_DEF ?= $(FINAL_DEF)
SENSOR_IR_DIR := $(CHECKS_DIR)/sensor_ir
SENSOR_IR_FAULT_DEF := $(SENSOR_IR_DIR)/fault/one_cut.def
SENSOR_IR_FAULT_CUTS := ^FAIL  1 cuts on V7
SENSOR_IR_FAULT_DROP := ^FAIL  VDD_SENSOR drop
sensor_ir_run = SENSOR_IR_DEF=$(1) SENSOR_IR_DIR=$(2) $(CHECKS_LAYOUT) tests/sensor_ir.tcl
SENSOR_IR_FAULT_RUN = $(call sensor_ir_run,$(SENSOR_IR_FAULT_DEF),$(SENSOR_IR_DIR)/fault)
SENSOR_IR_FAULT_LOG = $(SENSOR_IR_DIR)/fault/run.log

sensor-ir:
	$(call need_file,$(SENSOR_IR_DEF))
	mkdir -p $(SENSOR_IR_DIR)
	@$(call run_check,$(call sensor_ir_run,$(SENSOR_IR_DEF),$(SENSOR_IR_DIR)),$(SENSOR_IR_DIR)/run.log)

# The fault case leaves one cut of each via array between the sensor's pad and its pin.
sensor-ir-fault:
	$(call need_file,$(SENSOR_IR_DEF))
	mkdir -p $(dir $(SENSOR_IR_FAULT_DEF))
	GOOD_DEF=$(SENSOR_IR_DEF) FAULTY_DEF=$(SENSOR_IR_FAULT_DEF) $(CHECKS_LAYOUT) tests/cases/sensor_ir_one_cut.tcl \
	  > $(SENSOR_IR_DIR)/fault/plant.log 2>&1
	@$(call expect_failure,$(SENSOR_IR_FAULT_RUN),$(SENSOR_IR_FAULT_LOG),$(SENSOR_IR_FAULT_CUTS),$(SENSOR_IR_FAULT_DROP))

# OWN CHECKS ON THE FINAL LAYOUT
# Utilization and the floorplan rules are held at placement, where the outline is set; the clock tree and repairs
# add cells after it, and sign-off reports the final figure.
# Every check runs, whatever the one before it gave, and the summary fails the target at the end. Each check's make
# output stands in its own log, beside the check's own files.
OWN_SIGNOFF_SUMMARY := $(OWN_SIGNOFF_DIR)/summary.txt

OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

define own_check
status=0; $(OWN_MAKE) $(2) > $(OWN_SIGNOFF_DIR)/$(1).log 2>&1 || status=$$?; \
if test $$status -eq 0; then echo "PASS  $(1)"; else echo "FAIL  $(1) (exit $$status, $(OWN_SIGNOFF_DIR)/$(1).log)"; \
fi | tee -a $(OWN_SIGNOFF_SUMMARY)
endef

own-signoff:
	rm -rf $(OWN_SIGNOFF_DIR)
	mkdir -p $(OWN_SIGNOFF_DIR)
	@$(call own_check,scan-sim,scan-sim SCAN_NETLIST=$(FINAL_NETLIST) SCAN_DIR=$(OWN_SIGNOFF_DIR)/scan)
	@$(call own_check,vt-share,vt-share VT_NETLIST=$(FINAL_NETLIST))
	@$(call own_check,xcheck,xcheck XCHECK_DIR=$(OWN_SIGNOFF_DIR)/xcheck)
	@$(call own_check,ring-powerup,ring-powerup POWERUP_DIR=$(OWN_SIGNOFF_DIR)/ring_powerup)
	@$(call own_check,clock-report,clock-report CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(FINAL_SPEF) \
	  CLOCK_DIR=$(OWN_SIGNOFF_DIR)/clock_report)
	@$(call own_check,floorplan-check,floorplan-check)
	@$(call own_check,utilization,utilization UTILIZATION_DEF=$(PLACED_DEF) \
	  UTILIZATION_DIR=$(OWN_SIGNOFF_DIR)/utilization)
	@$(call own_check,sensor-ir,sensor-ir SENSOR_IR_DEF=$(FINAL_DEF) \
	  SENSOR_IR_DIR=$(OWN_SIGNOFF_DIR)/sensor_ir)
	@echo "$$(grep -c '^PASS' $(OWN_SIGNOFF_SUMMARY)) passed, $$(grep -c '^FAIL' $(OWN_SIGNOFF_SUMMARY)) failed" \
	  | tee -a $(OWN_SIGNOFF_SUMMARY)
	@! grep -q '^FAIL' $(OWN_SIGNOFF_SUMMARY)

# The same checks on the functional ECO's layout, with the patched RTL in the reset simulation. The floorplan rules
# and the utilization are judged at placement, which the ECO keeps as the release placed it.
own-signoff-eco:
	$(call need_file,$(ECO_FINAL_DEF))
	$(call need_file,$(ECO_RTL_LIST))
	$(MAKE) --no-print-directory own-signoff OWN_SIGNOFF_DIR=$(CHECKS_DIR)/signoff_eco \
	  FINAL_NETLIST=$(ECO_FINAL_NETLIST) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_SPEF=$(ECO_FINAL_SPEF) \
	  XCHECK_RTL="$$(grep -v thermal_sensor $(ECO_RTL_LIST) | tr '\n' ' ')"

# The floorplan and scan rules of CI, held again on the final layout.
.PHONY: floorplan-check-final
floorplan-check-final:
	$(call need_file,$(FINAL_DEF))
	mkdir -p $(OWN_SIGNOFF_DIR)/floorplan
	PLACED_DEF=$(FINAL_DEF) $(CHECKS_LAYOUT) flow/check_floorplan.tcl > $(OWN_SIGNOFF_DIR)/floorplan/run.log 2>&1 \
	  || (grep '^MISS' $(OWN_SIGNOFF_DIR)/floorplan/run.log; tail -1 $(OWN_SIGNOFF_DIR)/floorplan/run.log; exit 1)
	grep -q '^floorplan check passed$$' $(OWN_SIGNOFF_DIR)/floorplan/run.log

own-signoff-faults: clock-report-fault utilization-fault sensor-ir-fault

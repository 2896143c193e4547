SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

TOP := usb3_adapter
THREADS ?= 4
BUILD := build

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SENSOR_VIEWS := views/thermal_sensor.lef views/thermal_sensor.lib

# STAGE FILES
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

PNR_DIR := $(BUILD)/pnr
FLOORPLAN_DB := $(PNR_DIR)/1_floorplan.odb
PDN_DB := $(PNR_DIR)/2_pdn.odb
PLACED_DB := $(PNR_DIR)/3_place.odb
PLACED_NETLIST := $(PNR_DIR)/3_place.v
REPAIRED_DB := $(PNR_DIR)/4_place_repair.odb
CTS_DB := $(PNR_DIR)/5_cts.odb
GLOBAL_ROUTE_DB := $(PNR_DIR)/6_global_route.odb
ROUTED_DB := $(PNR_DIR)/7_route.odb
ECO_DB := $(PNR_DIR)/8_eco.odb
FINAL_DEF := $(PNR_DIR)/final.def
FINAL_NETLIST := $(PNR_DIR)/final.v
FINAL_SPEF := $(PNR_DIR)/final.spef
FINAL_GDS := $(PNR_DIR)/final.gds
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)_fast.lib
HANDOFF_SDC := $(HANDOFF_DIR)/$(TOP)_func.sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_DEF = $(FINAL_DEF)
HANDOFF_NETLIST = $(FINAL_NETLIST)
HANDOFF_SPEF = $(FINAL_SPEF)
HANDOFF_GDS = $(FINAL_GDS)
VIEW_WORK_DIR := $(BUILD)/views
export HANDOFF_DIR VIEW_WORK_DIR

EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_RESULT := $(EQUIVALENCE_DIR)/verdict.txt

# ECO FILES
# A functional change to the frozen release comes as patches in eco/, applied in name order to copies of rtl/ and tb/.
# The release's routed database is changed by script and never placed again, so its own stages stay as they are.
ECO_DIR := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_LIST := $(ECO_DIR)/rtl.txt
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_POINTS_DIR := $(ECO_DIR)/points
ECO_POINTS := $(ECO_DIR)/points.txt
ECO_CONES := $(ECO_DIR)/cones.tcl
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_FINAL_DEF := $(ECO_PNR_DIR)/final.def
ECO_FINAL_NETLIST := $(ECO_PNR_DIR)/final.v
ECO_FINAL_SPEF := $(ECO_PNR_DIR)/final.spef
ECO_FINAL_GDS := $(ECO_PNR_DIR)/final.gds
ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence
ECO_EQUIVALENCE_RESULT := $(ECO_EQUIVALENCE_DIR)/verdict.txt

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates. Each stage keeps the sums of its inputs in
# a file that is rewritten only when a sum differs, and the stage's outputs depend on that file alone.
SYNTH_INPUTS = $(RTL) $(FUNC_SDC) $(SENSOR_VIEWS) tools/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SENSOR_VIEWS) flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl
PDN_INPUTS = $(FLOORPLAN_DB) $(SENSOR_VIEWS) flow/setup.tcl flow/pdn.tcl flow/power_sources.tcl
PLACE_INPUTS = $(PDN_DB) $(FUNC_SDC) $(SENSOR_VIEWS) flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl
REPAIR_INPUTS = $(PLACED_DB) $(FUNC_SDC) $(SENSOR_VIEWS) flow/setup.tcl flow/place_repair.tcl
CTS_INPUTS = $(REPAIRED_DB) $(FUNC_SDC) $(SENSOR_VIEWS) flow/setup.tcl flow/cts.tcl flow/scan_order.tcl
GLOBAL_ROUTE_INPUTS = $(CTS_DB) $(FUNC_SDC) $(SENSOR_VIEWS) flow/setup.tcl flow/global_route.tcl
ROUTE_INPUTS = $(GLOBAL_ROUTE_DB) $(SENSOR_VIEWS) flow/setup.tcl flow/detail_route.tcl
ECO_INPUTS = $(ROUTED_DB) $(FUNC_SDC) $(SENSOR_VIEWS) flow/setup.tcl flow/eco.tcl
FINISH_INPUTS = $(ECO_DB) $(FUNC_SDC) $(SENSOR_VIEWS) flow/setup.tcl flow/finish.tcl
GDS_INPUTS = $(FINAL_DEF) views/thermal_sensor.lef flow/gds.py
EQUIVALENCE_INPUTS = $(RTL) $(SYNTH_NETLIST) $(PLACED_NETLIST) tools/equivalence.yaml tools/remove_port.tcl

ECO_SOURCE_INPUTS = $(RTL) $(sort $(wildcard tb/*.sv tb/*.mk tb/models/*)) $(ECO_PATCHES) design.json flow/eco_design.py
ECO_SYNTH_INPUTS = $(ECO_RTL_LIST) $$(cat $(ECO_RTL_LIST)) $(FUNC_SDC) $(SENSOR_VIEWS) tools/synth.tcl
ECO_POINTS_INPUTS = $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) tools/eco_points.yaml tools/eco_points.py tools/remove_port.tcl
ECO_CONES_INPUTS = $(ECO_POINTS) $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST) flow/eco_cones.py
ECO_LAYOUT_INPUTS = $(ECO_CONES) $(PNR_DIR)/final.odb $(FUNC_SDC) $(SENSOR_VIEWS) flow/setup.tcl flow/functional_eco.tcl
ECO_GDS_INPUTS = $(ECO_FINAL_DEF) views/thermal_sensor.lef flow/gds.py
ECO_EQUIVALENCE_INPUTS = $(ECO_RTL_LIST) $$(cat $(ECO_RTL_LIST)) $(ECO_SYNTH_NETLIST) $(ECO_FINAL_NETLIST) \
  tools/eco_equivalence.yaml tools/eco_layout_equivalence.yaml tools/remove_port.tcl

SYNTH_HASH := $(SYNTH_DIR)/inputs.sha256
FLOORPLAN_HASH := $(PNR_DIR)/1_floorplan.inputs.sha256
PDN_HASH := $(PNR_DIR)/2_pdn.inputs.sha256
PLACE_HASH := $(PNR_DIR)/3_place.inputs.sha256
REPAIR_HASH := $(PNR_DIR)/4_place_repair.inputs.sha256
CTS_HASH := $(PNR_DIR)/5_cts.inputs.sha256
GLOBAL_ROUTE_HASH := $(PNR_DIR)/6_global_route.inputs.sha256
ROUTE_HASH := $(PNR_DIR)/7_route.inputs.sha256
ECO_HASH := $(PNR_DIR)/8_eco.inputs.sha256
FINISH_HASH := $(PNR_DIR)/final.inputs.sha256
GDS_HASH := $(PNR_DIR)/final_gds.inputs.sha256
EQUIVALENCE_HASH := $(EQUIVALENCE_DIR)/inputs.sha256
ECO_SOURCE_HASH := $(ECO_DIR)/sources.inputs.sha256
ECO_SYNTH_HASH := $(ECO_SYNTH_DIR)/inputs.sha256
ECO_POINTS_HASH := $(ECO_POINTS_DIR)/inputs.sha256
ECO_CONES_HASH := $(ECO_DIR)/cones.inputs.sha256
ECO_LAYOUT_HASH := $(ECO_PNR_DIR)/final.inputs.sha256
ECO_GDS_HASH := $(ECO_PNR_DIR)/final_gds.inputs.sha256
ECO_EQUIVALENCE_HASH := $(ECO_EQUIVALENCE_DIR)/inputs.sha256

define hash_inputs
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: FORCE
FORCE:

$(SYNTH_HASH): FORCE
	$(call hash_inputs,$(SYNTH_INPUTS))

$(FLOORPLAN_HASH): FORCE | $(SYNTH_NETLIST)
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(PDN_HASH): FORCE | $(FLOORPLAN_DB)
	$(call hash_inputs,$(PDN_INPUTS))

$(PLACE_HASH): FORCE | $(PDN_DB)
	$(call hash_inputs,$(PLACE_INPUTS))

$(REPAIR_HASH): FORCE | $(PLACED_DB)
	$(call hash_inputs,$(REPAIR_INPUTS))

$(CTS_HASH): FORCE | $(REPAIRED_DB)
	$(call hash_inputs,$(CTS_INPUTS))

$(GLOBAL_ROUTE_HASH): FORCE | $(CTS_DB)
	$(call hash_inputs,$(GLOBAL_ROUTE_INPUTS))

$(ROUTE_HASH): FORCE | $(GLOBAL_ROUTE_DB)
	$(call hash_inputs,$(ROUTE_INPUTS))

$(ECO_HASH): FORCE | $(ROUTED_DB)
	$(call hash_inputs,$(ECO_INPUTS))

$(FINISH_HASH): FORCE | $(ECO_DB)
	$(call hash_inputs,$(FINISH_INPUTS))

$(GDS_HASH): FORCE | $(FINAL_DEF)
	$(call hash_inputs,$(GDS_INPUTS))

$(EQUIVALENCE_HASH): FORCE | $(SYNTH_NETLIST) $(PLACED_NETLIST)
	$(call hash_inputs,$(EQUIVALENCE_INPUTS))

$(ECO_SOURCE_HASH): FORCE
	$(call hash_inputs,$(ECO_SOURCE_INPUTS))

$(ECO_SYNTH_HASH): FORCE | $(ECO_RTL_LIST)
	$(call hash_inputs,$(ECO_SYNTH_INPUTS))

$(ECO_POINTS_HASH): FORCE | $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST)
	$(call hash_inputs,$(ECO_POINTS_INPUTS))

$(ECO_CONES_HASH): FORCE | $(ECO_POINTS) $(ECO_SYNTH_NETLIST) $(FINAL_NETLIST)
	$(call hash_inputs,$(ECO_CONES_INPUTS))

$(ECO_LAYOUT_HASH): FORCE | $(ECO_CONES) $(FINAL_DEF)
	$(call hash_inputs,$(ECO_LAYOUT_INPUTS))

$(ECO_GDS_HASH): FORCE | $(ECO_FINAL_DEF)
	$(call hash_inputs,$(ECO_GDS_INPUTS))

$(ECO_EQUIVALENCE_HASH): FORCE | $(ECO_RTL_LIST) $(ECO_SYNTH_NETLIST) $(ECO_FINAL_NETLIST)
	$(call hash_inputs,$(ECO_EQUIVALENCE_INPUTS))

# STAGES
include tools/tools.mk

.PHONY: synth floorplan pdn place place-repair cts global-route route eco finish gds equivalence bench model clean
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACED_DB) $(PLACED_NETLIST)
place-repair: $(REPAIRED_DB)
cts: $(CTS_DB)
global-route: $(GLOBAL_ROUTE_DB)
route: $(ROUTED_DB)
eco: $(ECO_DB)
finish: $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)
gds: $(FINAL_GDS)

# HAND-OFF VIEWS
# The block's abstract, a timing view for each corner and one SDC a mode, beside the GDS, netlist, parasitics and the
# sensor's views. A hand-off SDC is written by the timer and must stand alone, so a source line in it fails the target.
.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/$(TOP).v
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/$(TOP).spef
	cp $(SENSOR_VIEWS) rtl/thermal_sensor.sv $(HANDOFF_DIR)/
	! grep -n '^\s*source\b' $(HANDOFF_SDC)
	ls -l $(HANDOFF_DIR)

# The hand-off views read back as an integrator reads them. The block's netlist, parasitics and SDC are timed alone in
# each mode at both corners, then its abstract and timing view as one cell of a wrapper. The pins of the abstract are
# compared with the GDS and the pin table.
READBACK_RUN = openroad -exit -no_init
READBACK_BLOCK := $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEW_WORK_DIR)/readback_$(mode)_$(corner).log))
READBACK_WRAPPER := $(foreach corner,slow fast,$(VIEW_WORK_DIR)/readback_wrapper_$(corner).log)

.PHONY: handoff-readback
handoff-readback: $(READBACK_BLOCK) $(READBACK_WRAPPER)
	$(PYTHON_EXE) flow/readback_pins.py $(HANDOFF_DIR)/$(TOP).gds $(VIEW_WORK_DIR)/abstract_pins.txt doc/pins.rst \
	  | tee $(VIEW_WORK_DIR)/readback_pins.log
	grep -h '^READBACK' $(READBACK_BLOCK) $(READBACK_WRAPPER) | tee $(VIEW_WORK_DIR)/readback.txt

READBACK_INPUTS = $(HANDOFF_VIEWS) $(HANDOFF_SDC) $(HANDOFF_NETLIST) $(HANDOFF_SPEF)

$(VIEW_WORK_DIR)/readback_%.log: flow/readback_block.tcl $(READBACK_INPUTS) | handoff
	READBACK_MODE=$(word 1,$(subst _, ,$*)) READBACK_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(READBACK_RUN) flow/readback_block.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@

$(VIEW_WORK_DIR)/readback_wrapper_%.log: flow/readback_wrapper.tcl $(VIEW_WORK_DIR)/readback_func_%.log
	READBACK_CORNER=$* $(READBACK_RUN) flow/readback_wrapper.tcl > $@.new 2>&1 || (tail -20 $@.new; exit 1)
	mv $@.new $@

# The pin comparison's fault case adds a shape on the wrong layer to a copy of the abstract's pin list, and passes only
# when the comparison then fails on that pin.
.PHONY: handoff-readback-fault
handoff-readback-fault: $(VIEW_WORK_DIR)/readback_wrapper_slow.log
	cat $(VIEW_WORK_DIR)/abstract_pins.txt tests/cases/readback_pin_fault.txt > $(VIEW_WORK_DIR)/abstract_pins_fault.txt
	status=0; $(PYTHON_EXE) flow/readback_pins.py $(HANDOFF_DIR)/$(TOP).gds $(VIEW_WORK_DIR)/abstract_pins_fault.txt \
	  doc/pins.rst > $(VIEW_WORK_DIR)/readback_pins_fault.log || status=$$?; \
	grep 'differ west_tx_be\[0\]' $(VIEW_WORK_DIR)/readback_pins_fault.log; tail -1 $(VIEW_WORK_DIR)/readback_pins_fault.log; \
	test $$status -eq 1 && grep -q 'differ west_tx_be\[0\]' $(VIEW_WORK_DIR)/readback_pins_fault.log && echo "fault seen as planted"

# HAND-OFF OF THE ECO
# The same views of the functional ECO's layout, written and read back under build/eco.
ECO_HANDOFF_ARGS = HANDOFF_DIR=$(ECO_DIR)/handoff VIEW_WORK_DIR=$(ECO_DIR)/views VIEW_LAYOUT_DIR=$(ECO_PNR_DIR) \
  HANDOFF_DEF=$(ECO_FINAL_DEF) HANDOFF_NETLIST=$(ECO_FINAL_NETLIST) HANDOFF_SPEF=$(ECO_FINAL_SPEF) \
  HANDOFF_GDS=$(ECO_FINAL_GDS)

.PHONY: handoff-eco handoff-readback-eco
handoff-eco: eco-layout
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_ARGS)

handoff-readback-eco: handoff-eco
	$(MAKE) --no-print-directory handoff-readback $(ECO_HANDOFF_ARGS)

# GDS
# The cells' layouts are merged into the routed DEF by KLayout. The SRAMs and the sensor stay black boxes.
PYTHON_EXE ?= python3
MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_256x34.lef)

$(FINAL_GDS): $(GDS_HASH)
	rm -f $@
	$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ $(MACRO_LEFS) $(abspath views/thermal_sensor.lef) 2>&1 | tee $(PNR_DIR)/gds.log
	test -s $@

# PICTURE
# The README's picture of the placed die, rewritten in doc/images from the placed DEF.
PLACED_REPAIR_DEF := $(PNR_DIR)/4_place_repair.def

.PHONY: picture
picture: $(REPAIRED_DB) flow/picture.py
	$(PYTHON_EXE) flow/picture.py $(PLACED_REPAIR_DEF) doc/images/placed.png

equivalence: $(EQUIVALENCE_RESULT)

ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
bench:
	@echo "bench: there is no tb/bench.mk yet" >&2
	@exit 1
endif

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: there is no model/model.mk yet" >&2
	@exit 1
endif

ifneq ($(wildcard tests/checks.mk),)
include tests/checks.mk
include tests/signoff.mk
endif

ifneq ($(wildcard tests/formal.mk),)
include tests/formal.mk
endif

# FLOORPLAN AND SCAN RULES
# The check reads the placed DEF and the flow's settings. Its fault case plants five faults in a copy of that DEF, and
# passes only when the check then fails.
PLACED_DEF := $(PNR_DIR)/3_place.def
FAULTY_DEF := $(PNR_DIR)/tests/floorplan_faults.def

.PHONY: floorplan-check floorplan-check-fault
floorplan-check: $(PLACED_DB)
	PLACED_DEF=$(PLACED_DEF) openroad -no_init -exit flow/check_floorplan.tcl > $(PNR_DIR)/check_floorplan.log 2>&1 \
	  || (tail -30 $(PNR_DIR)/check_floorplan.log; exit 1)
	tail -5 $(PNR_DIR)/check_floorplan.log

floorplan-check-fault: $(PLACED_DB)
	mkdir -p $(dir $(FAULTY_DEF))
	PLACED_DEF=$(PLACED_DEF) FAULTY_DEF=$(FAULTY_DEF) openroad -no_init -exit tests/cases/floorplan_faults.tcl \
	  > $(PNR_DIR)/tests/plant.log 2>&1
	status=0; PLACED_DEF=$(FAULTY_DEF) openroad -no_init -exit flow/check_floorplan.tcl > $(PNR_DIR)/tests/check.log 2>&1 \
	  || status=$$?; tail -3 $(PNR_DIR)/tests/check.log; test $$status -eq 1 && echo "faults seen as planted"

# SIGN-OFF
SIGNOFF_CONFIG := signoff/usb3_adapter.toml
CI_DIR := $(BUILD)/ci

.PHONY: signoff-bench signoff-early ci
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/bench

signoff-early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(CI_DIR)/early

# The whole sign-off of the release's final layout and the project's own checks on it, then, while eco/ holds
# patches, the functional ECO on that layout, its equivalence, its sign-off and the own checks on its layout. Every
# part runs to the end, and the target fails if any failed; an open item on the pending list does not fail it.
# SIGNOFF_ARGS go to every sign-off run, so that --record renews the rows in runs/signoff.csv.
.PHONY: signoff
signoff: $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_SPEF) $(SYNTH_NETLIST)
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) --no-print-directory own-signoff || status=1; \
	if [ -n "$(ECO_PATCHES)" ]; then \
	  $(MAKE) --no-print-directory eco-layout eco-equivalence || status=1; \
	  $(MAKE) --no-print-directory signoff-eco ECO_SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS) $(SIGNOFF_ARGS)" || status=1; \
	  $(MAKE) --no-print-directory own-signoff-eco || status=1; \
	fi; \
	exit $$status

# FUNCTIONAL ECO
# The patched sources, the release's endpoints whose function the patches change, their cones cut from the patched
# netlist, the changed layout and its GDS. The ECO has its own sign-off configuration on the same limits.
ECO_SIGNOFF_CONFIG := signoff/usb3_adapter_eco.toml

$(ECO_RTL_LIST) $(ECO_DESIGN) &: $(ECO_SOURCE_HASH)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_RTL_LIST) $(ECO_DESIGN)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --batch --reject-file=- --no-backup-if-mismatch -d $(ECO_DIR) < $$patch; \
	done
	$(PYTHON_EXE) flow/eco_design.py design.json $(ECO_DIR) $(ECO_DESIGN) $(ECO_RTL_LIST)

$(ECO_CONES): $(ECO_CONES_HASH)
	rm -f $@
	$(PYTHON_EXE) flow/eco_cones.py --points $(ECO_POINTS) --patched $(ECO_SYNTH_NETLIST) --release $(FINAL_NETLIST) \
	  --liberty $(KIT_LIBS) $(MACRO_LIBS) --output $@ 2>&1 | tee $(ECO_DIR)/cones.log

$(ECO_FINAL_GDS): $(ECO_GDS_HASH)
	rm -f $@
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL_DEF) $@ $(MACRO_LEFS) $(abspath views/thermal_sensor.lef) 2>&1 \
	  | tee $(ECO_PNR_DIR)/gds.log
	test -s $@

.PHONY: eco-sources eco-synth eco-points eco-layout eco-equivalence signoff-eco
eco-sources: $(ECO_RTL_LIST) $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_NETLIST)
eco-points: $(ECO_POINTS)
eco-layout: $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(ECO_FINAL_GDS)
eco-equivalence: $(ECO_EQUIVALENCE_RESULT)

signoff-eco: $(ECO_DESIGN) $(ECO_SYNTH_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	signoff run $(ECO_SIGNOFF_CONFIG) $(ECO_SIGNOFF_ARGS)

# CONTINUOUS INTEGRATION
ci: signoff-bench place equivalence signoff-early floorplan-check floorplan-check-fault checks check-faults

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIVALENCE_DIR) $(ECO_DIR)

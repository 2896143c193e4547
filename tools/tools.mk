GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Own checks run through this command.
SIMULATE = $(POPPY) sim --threads 2 --build-threads 2 -nospecify

# A flat netlist of word-level cells, as the equivalence reference is written, for the four-state reset simulation:
# $(1) the netlist, $(2) the sources.
WORD_NETLIST = $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(KIT_LIBS) $(MACRO_LIBS)) --ignore-assertions \
  --all-boxes --threads 2 -o $(1) $(2)

# The bench include runs the simulator through this command, with its files and plusargs behind it.
BENCH_SIMULATOR = $(POPPY) sim --top $(BENCH_TOP) --timescale 1ns/1ps

KIT_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(foreach group,AO INVBUF OA SEQ SIMPLE,$(KIT_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
MACRO_LIBS = $(addprefix $(KIT_DIR)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_256x34.lib) $(abspath views/thermal_sensor.lib)

# SYNTHESIS
# --no-guess stops the run at any constraint or source line that the tool would drop or guess at.
$(SYNTH_NETLIST): $(SYNTH_HASH)
	rm -rf $@ $(SYNTH_DIR)/stages
	DESIGN_TOP=$(TOP) RTL_FILES="$(RTL)" SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) \
	  $(GATESYN) --no-guess tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# LAYOUT
# The flow's scripts take their inputs and folders from these variables.
export NETLIST := $(SYNTH_NETLIST)
export SDC_FILE := $(FUNC_SDC)
export VIEWS_DIR := views
export PNR_DIR

LAYPNR_RUN = $(LAYPNR) -exit -no_init -threads $(THREADS)

$(FLOORPLAN_DB): $(FLOORPLAN_HASH)
	rm -f $@
	$(LAYPNR_RUN) -log $(PNR_DIR)/floorplan.log flow/floorplan.tcl

$(PDN_DB): $(PDN_HASH)
	rm -f $@
	$(LAYPNR_RUN) -log $(PNR_DIR)/pdn.log flow/pdn.tcl
	$(LAYPNR_RUN) -log $(PNR_DIR)/power_sources.log flow/power_sources.tcl

$(PLACED_DB) $(PLACED_NETLIST) &: $(PLACE_HASH)
	rm -f $(PLACED_DB) $(PLACED_NETLIST)
	$(LAYPNR_RUN) -log $(PNR_DIR)/place.log flow/place.tcl

$(REPAIRED_DB): $(REPAIR_HASH)
	rm -f $@
	$(LAYPNR_RUN) -log $(PNR_DIR)/place_repair.log flow/place_repair.tcl

$(CTS_DB): $(CTS_HASH)
	rm -f $@
	$(LAYPNR_RUN) -log $(PNR_DIR)/cts.log flow/cts.tcl

$(GLOBAL_ROUTE_DB): $(GLOBAL_ROUTE_HASH)
	rm -f $@
	$(LAYPNR_RUN) -log $(PNR_DIR)/global_route.log flow/global_route.tcl

$(ROUTED_DB): $(ROUTE_HASH)
	rm -f $@
	$(LAYPNR_RUN) -log $(PNR_DIR)/detail_route.log flow/detail_route.tcl

$(ECO_DB): $(ECO_HASH)
	rm -f $@
	$(LAYPNR_RUN) -log $(PNR_DIR)/eco.log flow/eco.tcl

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) &: $(FINISH_HASH)
	rm -f $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF)
	$(LAYPNR_RUN) -log $(PNR_DIR)/finish.log flow/finish.tcl

# EQUIVALENCE
# The checker refuses inputs behind a link or in its own folder, so it runs in the real folder with its inputs in in/.
# Scan outputs are taken off both sides, and scan_en is held at 0 by the job.
$(EQUIVALENCE_RESULT): $(EQUIVALENCE_HASH)
	rm -rf $@ $(EQUIVALENCE_DIR)/in
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(KIT_LIBS) $(MACRO_LIBS)) --ignore-assertions --all-boxes --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/reference.v $(RTL)
	tclsh tools/remove_port.tcl scan_out $(PLACED_NETLIST) $(EQUIVALENCE_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	cp tools/equivalence.yaml $(EQUIVALENCE_DIR)/job.yaml
	echo "liberty_files: [$$(printf "'%s', " $(KIT_LIBS) $(MACRO_LIBS) | sed 's/, $$//')]" >> $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQCHECK) --config job.yaml 2>&1 | tee run.log
	grep -m1 'Verdict: EQUIVALENT' $(EQUIVALENCE_DIR)/run.log > $@

# HAND-OFF VIEWS
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP)_slow.lib &: $(HANDOFF_DEF) $(HANDOFF_SPEF) $(FUNC_SDC) flow/views.tcl
	mkdir -p $(HANDOFF_DIR) $(VIEW_WORK_DIR)
	VIEW_CORNER=slow $(LAYPNR_RUN) -log $(VIEW_WORK_DIR)/views_slow.log flow/views.tcl

$(HANDOFF_DIR)/$(TOP)_fast.lib: $(HANDOFF_DEF) $(HANDOFF_SPEF) $(FUNC_SDC) flow/views.tcl
	mkdir -p $(HANDOFF_DIR) $(VIEW_WORK_DIR)
	VIEW_CORNER=fast $(LAYPNR_RUN) -log $(VIEW_WORK_DIR)/views_fast.log flow/views.tcl

$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF_DEF) $(HANDOFF_SPEF) flow/views.tcl
	mkdir -p $(HANDOFF_DIR) $(VIEW_WORK_DIR)
	VIEW_MODE=$* $(LAYPNR_RUN) -log $(VIEW_WORK_DIR)/views_$*.log flow/views.tcl

# FUNCTIONAL ECO
# The patched RTL goes through the same synthesis script as the release.
$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_HASH)
	rm -rf $@ $(ECO_SYNTH_DIR)/stages
	DESIGN_TOP=$(TOP) RTL_FILES="$$(cat $(ECO_RTL_LIST))" SDC_FILE=$(FUNC_SDC) SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  THREADS=$(THREADS) $(GATESYN) --no-guess tools/synth.tcl 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# The points whose function differs between the release's final netlist and the patched one. The search pairs
# registers by name, which the RTL reference lacks, so the patched netlist stands for the patched RTL here, and the
# proof of the changed layout closes the loop. It ends with exit 2 when points differ, so the report decides.
$(ECO_POINTS): $(ECO_POINTS_HASH)
	rm -rf $@ $(ECO_POINTS_DIR)/in $(ECO_POINTS_DIR)/report.json
	mkdir -p $(ECO_POINTS_DIR)/in
	tclsh tools/remove_port.tcl scan_out $(ECO_SYNTH_NETLIST) $(ECO_POINTS_DIR)/in/patched.v
	tclsh tools/remove_port.tcl scan_out $(FINAL_NETLIST) $(ECO_POINTS_DIR)/in/release.v
	$(PYTHON_EXE) tools/eco_points.py pair $(ECO_POINTS_DIR)/in/patched.v $(ECO_POINTS_DIR)/in/release.v
	cp tools/eco_points.yaml $(ECO_POINTS_DIR)/job.yaml
	echo "liberty_files: [$$(printf "'%s', " $(KIT_LIBS) $(MACRO_LIBS) | sed 's/, $$//')]" >> $(ECO_POINTS_DIR)/job.yaml
	cd $$(realpath $(ECO_POINTS_DIR)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || true
	tail -4 $(ECO_POINTS_DIR)/run.log | cut -c1-400
	$(PYTHON_EXE) tools/eco_points.py points $(ECO_POINTS_DIR)/report.json $@

# The changed layout's netlist against the patched RTL, in two proofs that chain: the patched netlist against the
# patched RTL, guided by its synthesis stages as the release's proof is, then the changed layout against the patched
# netlist. A direct proof of the layout against the RTL found no relation between the registers within 600 s, with
# the patched synthesis's stages, the release's or both.
$(ECO_EQUIVALENCE_RESULT): $(ECO_EQUIVALENCE_HASH)
	rm -rf $@ $(ECO_EQUIVALENCE_DIR)/in
	mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(KIT_LIBS) $(MACRO_LIBS)) --ignore-assertions --all-boxes --remove-port scan_out \
	  --findings $(ECO_EQUIVALENCE_DIR)/in/findings.txt -o $(ECO_EQUIVALENCE_DIR)/in/reference.v $$(cat $(ECO_RTL_LIST))
	tclsh tools/remove_port.tcl scan_out $(ECO_SYNTH_NETLIST) $(ECO_EQUIVALENCE_DIR)/in/patched.v
	tclsh tools/remove_port.tcl scan_out $(ECO_FINAL_NETLIST) $(ECO_EQUIVALENCE_DIR)/in/eco.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIVALENCE_DIR)/in/stages
	for job in eco_equivalence eco_layout_equivalence; do \
	  cp tools/$$job.yaml $(ECO_EQUIVALENCE_DIR)/$$job.yaml; \
	  echo "liberty_files: [$$(printf "'%s', " $(KIT_LIBS) $(MACRO_LIBS) | sed 's/, $$//')]" >> $(ECO_EQUIVALENCE_DIR)/$$job.yaml; \
	done
	cd $$(realpath $(ECO_EQUIVALENCE_DIR)) && $(EQCHECK) --config eco_equivalence.yaml 2>&1 | tee rtl_run.log
	cd $$(realpath $(ECO_EQUIVALENCE_DIR)) && $(EQCHECK) --config eco_layout_equivalence.yaml 2>&1 | tee layout_run.log
	grep -m1 'Verdict: EQUIVALENT' $(ECO_EQUIVALENCE_DIR)/rtl_run.log > $@.new
	grep -m1 'Verdict: EQUIVALENT' $(ECO_EQUIVALENCE_DIR)/layout_run.log >> $@.new
	mv $@.new $@

# The proof's fault case ties low, in a copy of the changed layout's netlist, the data of a register that a new cell
# feeds, and passes only when the layout proof then fails. With the stand-in patch that fault ended as exit 2, no
# relation found and no trace, so any exit but 0 counts, as it does for the proof itself.
.PHONY: eco-equivalence-fault
eco-equivalence-fault: $(ECO_EQUIVALENCE_RESULT)
	rm -rf $(ECO_EQUIVALENCE_DIR)/fault
	mkdir -p $(ECO_EQUIVALENCE_DIR)/fault/in
	$(PYTHON_EXE) tests/cases/eco_tied_endpoint.py $(ECO_EQUIVALENCE_DIR)/in/eco.v --output $(ECO_EQUIVALENCE_DIR)/fault/in/eco.v
	cp $(ECO_EQUIVALENCE_DIR)/in/patched.v $(ECO_EQUIVALENCE_DIR)/fault/in/patched.v
	cp $(ECO_EQUIVALENCE_DIR)/eco_layout_equivalence.yaml $(ECO_EQUIVALENCE_DIR)/fault/
	status=0; cd $$(realpath $(ECO_EQUIVALENCE_DIR)/fault) && $(EQCHECK) --config eco_layout_equivalence.yaml \
	  > run.log 2>&1 || status=$$?; grep -m1 'Verdict' run.log | cut -c1-300; \
	test $$status -ne 0 && ! grep -q 'Verdict: EQUIVALENT' run.log && echo "fault seen as planted"

# The changed layout, from the release's final database.
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(ECO_PNR_DIR)/frozen.toml &: $(ECO_LAYOUT_HASH)
	rm -f $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(ECO_PNR_DIR)/frozen.toml
	RELEASE_DIR=$(PNR_DIR) ECO_PNR_DIR=$(ECO_PNR_DIR) ECO_CONES=$(ECO_CONES) ECO_THREADS=$(THREADS) \
	  $(LAYPNR_RUN) -log $(ECO_PNR_DIR)/eco.log flow/functional_eco.tcl

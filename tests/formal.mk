FORMAL_DIR := $(BUILD)/formal
FORMAL_BOXES := tests/formal/kit_boxes.sv tests/formal/clock_gate_box.sv

.PHONY: mutant-proofs formal-store-errors formal-up-buffer formal-s1-gate
mutant-proofs: formal-store-errors formal-up-buffer formal-s1-gate formal-hp-position

# RUN AND JUDGE
# Each run must end with the status it is listed with. A proof passes only as PASS, and a run on a planted fault only
# as FAIL with a counterexample to the property named, so that a time-out, an undecided induction or an error never
# counts either way. A cover run passes when it reaches the statement named.
define run_sby
cd $(FORMAL_DIR)/$(1) && log=$(2)$(if $(3),_$(3)).log; status=0; sby -f $(2).sby $(3) > $$log 2>&1 || status=$$?; \
result=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $$log | tail -1); \
seconds=$$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$log | tail -1); \
grep -E 'failed assertion|reached cover|unreached cover' $$log | sed 's/^.*summary: *//' | sort -u || true; \
echo "$(2) $(3): $${result:-NO RESULT} in $${seconds:-?} s, expected $(4)"; \
test "$$result" = "$(4)" $(if $(5),&& grep -qE '(failed assertion|reached cover statement) $(2)\.$(5) ' $$log)
endef

# Copies a file of rtl/ under the proof's folder with a patch from tests/cases applied and, where a third argument is
# given, the module renamed so that both versions can stand in one harness.
define patched_copy
patch --quiet --forward --reject-file=- -o - rtl/$(2) tests/cases/$(3).patch \
  | $(if $(4),sed -e 's/^module $(basename $(2))\b/module $(4)/',cat) > $(FORMAL_DIR)/$(1)/$(3).sv
endef

define file_list
printf '%s\n' $(abspath $(2)) > $(FORMAL_DIR)/$(1)
endef

# STORE ERRORS
# The regenerator's error flags are cut, and the harness sums what they raise against what reaches the register.
# The planted faults are the earlier take of two a cycle with its waiting count clipped at 15, and one flag left out
# of the sum.
formal-store-errors:
	mkdir -p $(FORMAL_DIR)/store_errors_count
	cp tests/formal/store_errors_count.sby $(FORMAL_DIR)/store_errors_count/
	$(call patched_copy,store_errors_count,regenerator.sv,regenerator_clipped_errors)
	$(call patched_copy,store_errors_count,regenerator.sv,regenerator_lost_error)
	@$(call file_list,store_errors_count/rtl.f,$(filter-out rtl/regenerator.sv,$(RTL)) $(FORMAL_BOXES) \
	  tests/formal/store_errors_count.sv)
	@$(call file_list,store_errors_count/regenerator.f,rtl/regenerator.sv)
	@$(call file_list,store_errors_count/clipped.f,$(FORMAL_DIR)/store_errors_count/regenerator_clipped_errors.sv)
	@$(call file_list,store_errors_count/lost_error.f,$(FORMAL_DIR)/store_errors_count/regenerator_lost_error.sv)
	@$(call run_sby,store_errors_count,store_errors_count,proof,PASS)
	@$(call run_sby,store_errors_count,store_errors_count,clipped,FAIL,none_lost)
	@$(call run_sby,store_errors_count,store_errors_count,lost_error,FAIL,none_lost)

# UPSTREAM BUFFER OVERFLOW, MUTANT 25
# The proof is on the unmutated RTL, since the mutant only ties to 0 the overflow that it shows to be 0. The mutant's
# patch must still apply, so that the proof keeps speaking for the line that the mutant changes.
formal-up-buffer:
	mkdir -p $(FORMAL_DIR)/up_buffer_overflow
	cp tests/formal/up_buffer_overflow.sby $(FORMAL_DIR)/up_buffer_overflow/
	patch --quiet --forward --dry-run rtl/usb3_adapter.sv tests/cases/mutant_25_up_overflow.patch
	$(call patched_copy,up_buffer_overflow,credit_grant.sv,credit_grant_extra_credit)
	@$(call file_list,up_buffer_overflow/rtl.f,$(RTL) $(FORMAL_BOXES) tests/formal/up_buffer_overflow.sv)
	@$(call file_list,up_buffer_overflow/credit_fault.f,$(filter-out rtl/credit_grant.sv,$(RTL)) \
	  $(FORMAL_DIR)/up_buffer_overflow/credit_grant_extra_credit.sv $(FORMAL_BOXES) tests/formal/up_buffer_overflow.sv)
	@$(call run_sby,up_buffer_overflow,up_buffer_overflow,proof,PASS)
	@$(call run_sby,up_buffer_overflow,up_buffer_overflow,credit_fault,FAIL,balance)

# STAGE 1 GATE, MUTANT 98
# At the delineator's ports the mutant shows, since stage 2 loads stage 1 during a reset. The whole adapter is then
# paired with its mutated copy, each kit box of the copy taking the original's outputs and checking its own pins.
S1_GATE_DIR := $(FORMAL_DIR)/s1_gate
S1_GATE_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tests/formal/kit_boxes.sv

define pair_netlist
cd $(S1_GATE_DIR) && yosys -q -l $(1).log -p 'read_slang -F rtl.f --top usb3_adapter --blackboxed-module thermal_sensor; \
  proc; flatten; rename usb3_adapter adapter_original; design -stash original; \
  read_slang -F $(1).f --top usb3_adapter --blackboxed-module thermal_sensor; \
  proc; flatten; rename usb3_adapter adapter_mutant; design -copy-from original -as adapter_original adapter_original; \
  read_verilog -sv -formal $(abspath tests/formal/s1_gate_pair.sv); proc; hierarchy -top s1_gate_pair; flatten; \
  opt_clean; write_json $(1)_pair.json'
$(CHECKS_PYTHON) tests/formal/box_pairs.py $(S1_GATE_DIR)/$(1)_pair.json $(S1_GATE_DIR)/$(1).json --top s1_gate_pair
endef

formal-s1-gate:
	mkdir -p $(S1_GATE_DIR)
	cp tests/formal/s1_gate_reset.sby tests/formal/s1_gate_pair.sby tests/formal/paired_boxes.sv $(S1_GATE_DIR)/
	$(call patched_copy,s1_gate,down_delineator.sv,mutant_98_s1_gate_reset)
	$(call patched_copy,s1_gate,reset_sync.sv,reset_sync_one_stage)
	sed -e 's/^module down_delineator$$/module down_delineator_mutant/' $(S1_GATE_DIR)/mutant_98_s1_gate_reset.sv \
	  > $(S1_GATE_DIR)/down_delineator_mutant.sv
	@$(call file_list,s1_gate/rtl.f,$(RTL) $(S1_GATE_MODELS))
	@$(call file_list,s1_gate/mutant.f,$(filter-out rtl/down_delineator.sv,$(RTL)) \
	  $(S1_GATE_DIR)/mutant_98_s1_gate_reset.sv $(S1_GATE_MODELS))
	@$(call file_list,s1_gate/unmutated.f,$(RTL) $(S1_GATE_MODELS))
	@$(call file_list,s1_gate/reset_fault.f,$(filter-out rtl/reset_sync.sv,$(RTL)) \
	  $(S1_GATE_DIR)/reset_sync_one_stage.sv $(S1_GATE_MODELS))
	@$(call file_list,s1_gate/delineator.f,$(S1_GATE_DIR)/down_delineator_mutant.sv tests/formal/s1_gate_reset.sv)
	@$(call run_sby,s1_gate,s1_gate_reset,,FAIL,word_same)
	$(call pair_netlist,mutant)
	$(call pair_netlist,unmutated)
	$(call pair_netlist,reset_fault)
	@$(call run_sby,s1_gate,s1_gate_pair,unmutated,PASS)
	@$(call run_sby,s1_gate,s1_gate_pair,reset_fault,FAIL,[a-z_]+_same)
	@$(call run_sby,s1_gate,s1_gate_pair,proof,PASS)

# UP DELINEATOR HEADER POSITION, MUTANT 91
# The delineator and its mutated copy are matched by name, and every wire of the copy that the mutant cannot change
# is asserted equal to the original's. The wires that it can change are listed in hp_position_differs.txt, and the
# harness compares them where they are read. The planted fault is position 1 missing its load for a header in lane 1.
# The upstream header store, the only reader of the two fields that differ, then runs beside a copy whose fields are
# free while their valid is low. Its planted fault captures on the good flag without the valid.
HP_POSITION_DIR := $(FORMAL_DIR)/hp_position
HP_POSITION_FILES := $(addprefix tests/formal/,hp_position_pair.sby hp_position_pair.sv hp_position_differs.txt \
  equiv_assert.v)
HP_POSITION_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tests/formal/kit_boxes.sv
HP_STORE_DIR := $(FORMAL_DIR)/hp_store
HP_STORE_FILES := $(addprefix tests/formal/,hp_store_pair.sby hp_store_pair.sv paired_boxes.sv)

.PHONY: formal-hp-position
formal-hp-position:
	mkdir -p $(HP_POSITION_DIR)
	cp $(HP_POSITION_FILES) $(HP_POSITION_DIR)/
	$(call patched_copy,hp_position,up_delineator.sv,mutant_91_hp_position_load,up_delineator_mutant)
	$(call patched_copy,hp_position,up_delineator.sv,up_delineator_position_missed_load,up_delineator_mutant)
	@$(call file_list,hp_position/proof.f,$(RTL) $(HP_POSITION_MODELS) \
	  $(HP_POSITION_DIR)/mutant_91_hp_position_load.sv)
	@$(call file_list,hp_position/missed_load.f,$(RTL) $(HP_POSITION_MODELS) \
	  $(HP_POSITION_DIR)/up_delineator_position_missed_load.sv)
	@$(call run_sby,hp_position,hp_position_pair,proof,PASS)
	@$(call run_sby,hp_position,hp_position_pair,reach,PASS,position_one_read)
	@$(call run_sby,hp_position,hp_position_pair,missed_load,FAIL,position_one_same)
	mkdir -p $(HP_STORE_DIR)
	cp $(HP_STORE_FILES) $(HP_STORE_DIR)/
	$(call patched_copy,hp_store,header_store.sv,header_store_capture_without_valid)
	@$(call file_list,hp_store/proof.f,$(RTL) $(HP_POSITION_MODELS))
	@$(call file_list,hp_store/capture_fault.f,$(filter-out rtl/header_store.sv,$(RTL)) $(HP_POSITION_MODELS) \
	  $(HP_STORE_DIR)/header_store_capture_without_valid.sv)
	@$(call run_sby,hp_store,hp_store_pair,proof,PASS)
	@$(call run_sby,hp_store,hp_store_pair,capture_fault,FAIL,capture_write_same)

# ARRAY READS
# Synthesis warns that three reads can pass the end of their arrays. Each unit runs alone with its inputs free, from
# a start of zeros, and with the kit's clock gate model, so that a planted fault fails on a trace from its ports. The
# tunnel builder's index is local to its loop, so its assertion is patched into a copy on the line after the read.
# That assertion has no label, which would repeat in every turn of the loop, and is the harness's only unnamed one.
# The three share no files and can run side by side (make -j3 array-proofs).
ARRAY_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tests/formal/kit_boxes.sv
ALIGNED_DIR := $(FORMAL_DIR)/aligned_read
ASSERT_PATCH := patch --quiet --forward --fuzz=0 --reject-file=- -o -

.PHONY: array-proofs formal-end-match formal-entry formal-aligned
array-proofs: formal-end-match formal-entry formal-aligned

formal-end-match:
	mkdir -p $(FORMAL_DIR)/end_match_read
	cp tests/formal/end_match_read.sby $(FORMAL_DIR)/end_match_read/
	$(call patched_copy,end_match_read,down_delineator.sv,down_delineator_late_end_unbounded)
	@$(call file_list,end_match_read/rtl.f,$(RTL) $(ARRAY_MODELS) tests/formal/end_match_read.sv)
	@$(call file_list,end_match_read/late_end_fault.f,$(filter-out rtl/down_delineator.sv,$(RTL)) \
	  $(FORMAL_DIR)/end_match_read/down_delineator_late_end_unbounded.sv $(ARRAY_MODELS) tests/formal/end_match_read.sv)
	@$(call run_sby,end_match_read,end_match_read,proof,PASS)
	@$(call run_sby,end_match_read,end_match_read,late_end_fault,FAIL,end_match_in_range)

formal-entry:
	mkdir -p $(FORMAL_DIR)/entry_read
	cp tests/formal/entry_read.sby $(FORMAL_DIR)/entry_read/
	$(call patched_copy,entry_read,skid_fifo.sv,skid_fifo_read_pointer_wrap)
	@$(call file_list,entry_read/rtl.f,$(RTL) $(ARRAY_MODELS) tests/formal/entry_read.sv)
	@$(call file_list,entry_read/wrap_fault.f,$(filter-out rtl/skid_fifo.sv,$(RTL)) \
	  $(FORMAL_DIR)/entry_read/skid_fifo_read_pointer_wrap.sv $(ARRAY_MODELS) tests/formal/entry_read.sv)
	@$(call run_sby,entry_read,entry_read,proof,PASS)
	@$(call run_sby,entry_read,entry_read,wrap_fault,FAIL,entry_in_range)

formal-aligned:
	mkdir -p $(ALIGNED_DIR)
	cp tests/formal/aligned_read.sby $(ALIGNED_DIR)/
	$(call patched_copy,aligned_read,tunnel_builder.sv,tunnel_builder_aligned_overrun)
	$(ASSERT_PATCH) rtl/tunnel_builder.sv tests/formal/aligned_read_assert.patch > $(ALIGNED_DIR)/tunnel_builder_checked.sv
	$(ASSERT_PATCH) $(ALIGNED_DIR)/tunnel_builder_aligned_overrun.sv tests/formal/aligned_read_assert.patch \
	  > $(ALIGNED_DIR)/tunnel_builder_overrun_checked.sv
	@$(call file_list,aligned_read/rtl.f,$(filter-out rtl/tunnel_builder.sv,$(RTL)) \
	  $(ALIGNED_DIR)/tunnel_builder_checked.sv $(ARRAY_MODELS) tests/formal/aligned_read.sv)
	@$(call file_list,aligned_read/overrun_fault.f,$(filter-out rtl/tunnel_builder.sv,$(RTL)) \
	  $(ALIGNED_DIR)/tunnel_builder_overrun_checked.sv $(ARRAY_MODELS) tests/formal/aligned_read.sv)
	@$(call run_sby,aligned_read,aligned_read,proof,PASS)
	@$(call run_sby,aligned_read,aligned_read,overrun_fault,FAIL,_witness_\.check_[0-9]+)

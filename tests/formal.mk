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
# The mutant (rtl/clock_gate.sv:13 at u_down_delineator.u_s1_gate) only changes what stage 1 holds after a reset, so
# the runs show that nothing a reset leaves behind is read. Every clock gate becomes the enable of its flops, and
# every register pair without a qualified assertion in the harness is asserted equal. The delineator is proved beside
# its mutated copy with the CRC-32 checker cut, the checker is proved on the inputs that the delineator gives it, the
# tunnel builder on head words that agree as the skid FIFO keeps them, and the adapter with its delineators and tunnel
# builders cut to outputs that agree as those proofs show. The bounded run on
# every bit of the mutant's delineated word must still fail, so that the proofs keep speaking for a mutant that shows
# at the delineator's ports.
S1_GATE_DIR := $(FORMAL_DIR)/s1_gate
S1_GATE_BOXES := tests/formal/kit_boxes.sv tests/formal/clock_gate_box.sv
S1_GATE_DELINEATOR := rtl/crc_pkg.sv rtl/delineated_pkg.sv rtl/header_checker.sv rtl/clock_gate.sv \
                      tests/formal/clock_gate_box.sv tests/formal/crc_checker_box.sv tests/formal/s1_gate_delineator.sv
S1_GATE_CRC := rtl/crc_pkg.sv rtl/clock_gate.sv tests/formal/clock_gate_box.sv tests/formal/s1_gate_crc.sv
S1_GATE_BUILDER := rtl/crc_pkg.sv rtl/delineated_pkg.sv rtl/clock_gate.sv tests/formal/clock_gate_box.sv \
                   tests/formal/s1_gate_words_pkg.sv tests/formal/s1_gate_builder.sv
S1_GATE_CUTS := --blackboxed-module thermal_sensor --blackboxed-module down_delineator --blackboxed-module tunnel_builder

# Netlist of a harness: $(1) name, $(2) top, $(3) reader options. Box pairs are made only where the design has boxes.
define s1_gate_netlist
cd $(S1_GATE_DIR) && yosys -q -l $(1)_netlist.log -p 'read_slang -F $(1).f --top $(2) $(3); proc; flatten; \
  chformal -remove c:u_original.* c:u_mutant.*; memory; opt_clean; write_json $(1)_read.json'
cd $(S1_GATE_DIR) && if grep -q '"fakeram' $(1)_read.json; \
  then $(CHECKS_PYTHON) $(abspath tests/formal/box_pairs.py) $(1)_read.json $(1)_boxed.json --top $(2); \
  else cp $(1)_read.json $(1)_boxed.json; fi
cd $(S1_GATE_DIR) && $(CHECKS_PYTHON) $(abspath tests/formal/gate_enables.py) $(1)_boxed.json $(1)_enabled.json --top $(2)
cd $(S1_GATE_DIR) && $(CHECKS_PYTHON) $(abspath tests/formal/reg_pairs.py) $(1)_enabled.json $(1).json --top $(2) \
  --qualified $(abspath tests/formal/$(2)_qualified.txt)
endef

formal-s1-gate:
	mkdir -p $(S1_GATE_DIR)
	cp tests/formal/s1_gate_delineator.sby tests/formal/s1_gate_crc.sby tests/formal/s1_gate_builder.sby \
	  tests/formal/s1_gate_pair.sby tests/formal/paired_boxes.sv $(S1_GATE_DIR)/
	$(call patched_copy,s1_gate,down_delineator.sv,mutant_98_s1_gate_reset,down_delineator_mutant)
	$(call patched_copy,s1_gate,down_delineator.sv,down_delineator_unoffered_word)
	patch --quiet --forward --reject-file=- -o - $(S1_GATE_DIR)/down_delineator_unoffered_word.sv \
	  tests/cases/mutant_98_s1_gate_reset.patch | sed -e 's/^module down_delineator\b/module down_delineator_mutant/' \
	  > $(S1_GATE_DIR)/unoffered_word_mutant.sv
	$(call patched_copy,s1_gate,dpp_crc_checker.sv,dpp_crc_checker_unqualified_length)
	$(call patched_copy,s1_gate,tunnel_builder.sv,tunnel_builder_empty_head)
	$(call patched_copy,s1_gate,skid_fifo.sv,skid_fifo_head_from_empty_queue)

	@# Delineator beside its mutated copy
	@$(call file_list,s1_gate/delineator_proof.f,rtl/down_delineator.sv $(S1_GATE_DIR)/mutant_98_s1_gate_reset.sv \
	  $(S1_GATE_DELINEATOR))
	@$(call file_list,s1_gate/delineator_fault.f,$(S1_GATE_DIR)/down_delineator_unoffered_word.sv \
	  $(S1_GATE_DIR)/unoffered_word_mutant.sv $(S1_GATE_DELINEATOR))
	$(call s1_gate_netlist,delineator_proof,s1_gate_delineator)
	$(call s1_gate_netlist,delineator_fault,s1_gate_delineator)
	@$(call run_sby,s1_gate,s1_gate_delineator,every_bit,FAIL,word_every_bit)
	@$(call run_sby,s1_gate,s1_gate_delineator,proof,PASS)
	@$(call run_sby,s1_gate,s1_gate_delineator,unoffered_word,FAIL,word_valid_same)

	@# CRC-32 checker on the delineator's inputs
	@$(call file_list,s1_gate/crc_proof.f,rtl/dpp_crc_checker.sv $(S1_GATE_CRC))
	@$(call file_list,s1_gate/crc_fault.f,$(S1_GATE_DIR)/dpp_crc_checker_unqualified_length.sv $(S1_GATE_CRC))
	$(call s1_gate_netlist,crc_proof,s1_gate_crc)
	$(call s1_gate_netlist,crc_fault,s1_gate_crc)
	@$(call run_sby,s1_gate,s1_gate_crc,proof,PASS)
	@$(call run_sby,s1_gate,s1_gate_crc,unqualified_length,FAIL,term_same)

	@# Tunnel builder on the skid FIFO's head words
	@$(call file_list,s1_gate/builder_proof.f,rtl/tunnel_builder.sv $(S1_GATE_BUILDER))
	@$(call file_list,s1_gate/builder_fault.f,$(S1_GATE_DIR)/tunnel_builder_empty_head.sv $(S1_GATE_BUILDER))
	$(call s1_gate_netlist,builder_proof,s1_gate_builder)
	$(call s1_gate_netlist,builder_fault,s1_gate_builder)
	@$(call run_sby,s1_gate,s1_gate_builder,proof,PASS)
	@$(call run_sby,s1_gate,s1_gate_builder,empty_head,FAIL,lanes_same)

	@# Adapter with its delineators and tunnel builders cut
	@$(call file_list,s1_gate/pair_proof.f,$(RTL) $(S1_GATE_BOXES) tests/formal/s1_gate_words_pkg.sv \
	  tests/formal/s1_gate_pair.sv)
	@$(call file_list,s1_gate/pair_fault.f,$(filter-out rtl/skid_fifo.sv,$(RTL)) \
	  $(S1_GATE_DIR)/skid_fifo_head_from_empty_queue.sv $(S1_GATE_BOXES) tests/formal/s1_gate_words_pkg.sv \
	  tests/formal/s1_gate_pair.sv)
	$(call s1_gate_netlist,pair_proof,s1_gate_pair,$(S1_GATE_CUTS))
	$(call s1_gate_netlist,pair_fault,s1_gate_pair,$(S1_GATE_CUTS))
	@$(call run_sby,s1_gate,s1_gate_pair,empty_queue,FAIL,head_same)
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

# SIDE-BY-SIDE SIMULATION
# Random traffic with frequent core resets, the adapter beside its copy with the mutated delineator, every output
# compared in every cycle. It is a search, not a proof, and stays out of mutant-proofs. The copy with stage 1 taken
# without an offered word is the planted fault, which must differ within its run.
S1_GATE_COMPARE_DIR := $(BUILD)/s1_gate_compare
S1_GATE_COMPARE_RUNS ?= $(foreach rate,10 30 100 300,$(foreach seed,1 2 3 4 5,$(seed):$(rate)))
S1_GATE_COMPARE_CYCLES ?= 200000

# Build of one pair: $(1) name, $(2) patch of the copy's delineator
define s1_gate_compare_build
mkdir -p $(S1_GATE_COMPARE_DIR)/$(1)
patch --quiet --forward --reject-file=- -o - rtl/down_delineator.sv tests/cases/$(2).patch \
  | sed -e 's/^module down_delineator\b/module down_delineator_mutant/' > $(S1_GATE_COMPARE_DIR)/$(1)/down_delineator_mutant.sv
sed -e 's/^module usb3_adapter\b/module usb3_adapter_mutant/' \
  -e 's/^  down_delineator u_down_delineator/  down_delineator_mutant u_down_delineator/' rtl/usb3_adapter.sv \
  > $(S1_GATE_COMPARE_DIR)/$(1)/usb3_adapter_mutant.sv
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module s1_gate_compare_tb -j 2 \
  --Mdir $(S1_GATE_COMPARE_DIR)/$(1)/verilator $(BENCH_PACKAGES) $(BENCH_MODELS) $(BENCH_RTL) \
  $(S1_GATE_COMPARE_DIR)/$(1)/down_delineator_mutant.sv $(S1_GATE_COMPARE_DIR)/$(1)/usb3_adapter_mutant.sv \
  tests/s1_gate_compare_tb.sv > $(S1_GATE_COMPARE_DIR)/$(1)/verilator.log 2>&1 \
  || (tail -40 $(S1_GATE_COMPARE_DIR)/$(1)/verilator.log; exit 1)
endef

.PHONY: s1-gate-compare
s1-gate-compare:
	$(call s1_gate_compare_build,mutant,mutant_98_s1_gate_reset)
	$(call s1_gate_compare_build,planted,down_delineator_unoffered_word)
	@failed=0; \
	for run in $(S1_GATE_COMPARE_RUNS); do \
	  seed=$${run%:*}; rate=$${run#*:}; log=$(S1_GATE_COMPARE_DIR)/mutant/seed_$${seed}_rate_$$rate.log; \
	  $(S1_GATE_COMPARE_DIR)/mutant/verilator/Vs1_gate_compare_tb +seed=$$seed +reset_rate=$$rate \
	    +cycles=$(S1_GATE_COMPARE_CYCLES) > $$log 2>&1; \
	  grep -E '^seed|^DIFFERENCE|^  ' $$log; \
	  grep -qx 'COMPARE PASS' $$log || failed=$$((failed + 1)); \
	done; \
	log=$(S1_GATE_COMPARE_DIR)/planted/seed_1.log; \
	$(S1_GATE_COMPARE_DIR)/planted/verilator/Vs1_gate_compare_tb +seed=1 +cycles=$(S1_GATE_COMPARE_CYCLES) > $$log 2>&1; \
	echo "planted: $$(grep -m1 '^DIFFERENCE' $$log || echo no difference)"; \
	grep -qx 'COMPARE FAIL' $$log || failed=$$((failed + 1)); \
	test $$failed -eq 0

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

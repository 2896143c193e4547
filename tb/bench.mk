# TESTBENCH SOURCES
BENCH_TOP := usb3_adapter_tb
BENCH_PACKAGES := tb/usb3_bench_pkg.sv tb/usb3_traffic.sv tb/sensor_stimulus_pkg.sv tb/usb3_adapter_model.sv
BENCH_MODELS := $(sort $(wildcard tb/models/*.v)) tb/models/thermal_sensor_model.sv
BENCH_RTL := $(filter-out rtl/thermal_sensor.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODULES := tb/west_host.sv tb/transport_switch.sv tb/ring_master.sv tb/usb3_adapter_tb.sv
BENCH_FILES := $(BENCH_PACKAGES) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_MODULES)

# RUNS
# Each word is one run, with commas between its plusargs. A run passes when its last line, before the simulator's own
# closing lines, is BENCH PASS. BENCH_RUNS is sign-off's list of runs in design.json, twelve at most.
BENCH_RUNS := test=workload test=single_packets test=bulk_replay test=low_power test=local_answers \
              test=tx_backpressure,seed=2 test=core_reset,seed=3 test=ring_vs_reset test=errors test=registers \
              test=down_partial_words test=retry
# Parts of the runs above, alone, for debugging
BENCH_EXTRA := test=alternating_ports test=ring_reset,seed=4 test=retry_streams test=retry_interleave \
               test=retry_full_list test=retry_after_reset test=retry_no_far_answer test=retry_crc16 \
               test=retry_latency test=retry_crossed test=retry_cases test=retry_overdue test=retry_stall \
               test=retry_two_stalls test=retry_lrty_follower test=crc_values test=cut_link_command \
               test=short_keep_header
# Open misses, which fail on the RTL today and stay out of sign-off's runs
BENCH_MISSES :=
BENCH_PERIOD_NS := 0.8
BENCH_DIR := build/bench
BENCH_JOBS ?= 2

BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --top-module $(BENCH_TOP) -j $(BENCH_JOBS)

# VERILATOR
$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/verilator
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/verilator $(BENCH_FILES) > $(BENCH_DIR)/verilator.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

.PHONY: bench bench-extra bench-misses
bench: BENCH_SELECTED = $(BENCH_RUNS)
bench-extra: BENCH_SELECTED = $(BENCH_EXTRA)
bench-misses: BENCH_SELECTED = $(BENCH_MISSES)
bench bench-extra bench-misses: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_SELECTED); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/logs/$$run.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if grep -v '^- ' $(BENCH_DIR)/logs/$$run.log | tail -1 | grep -qx 'BENCH PASS'; \
	  then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %s %6.1f s\n' "$$run" "$$verdict" "$$seconds"; \
	  grep "^FIGURE" $(BENCH_DIR)/logs/$$run.log | sed 's/^/    /' || true; \
	done; \
	test $$failed -eq 0

# SIMULATOR
# The simulator's command line comes from the tools include as BENCH_SIMULATOR.
.PHONY: bench-sim
bench-sim:
	@test -n "$(BENCH_SIMULATOR)" || (echo "BENCH_SIMULATOR is not set; include the tools make file"; exit 1)
	mkdir -p $(BENCH_DIR)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  $(BENCH_SIMULATOR) $(BENCH_FILES) $$args +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/sim/$$run.log 2> $(BENCH_DIR)/sim/$$run.messages; \
	  if grep -v '^- ' $(BENCH_DIR)/sim/$$run.log | tail -1 | grep -qx 'BENCH PASS'; \
	  then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-28s %s\n' "$$run" "$$verdict"; \
	done; \
	test $$failed -eq 0

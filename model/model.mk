# PROTOCOL MODELS

# The include leaves the top Makefile's default goal as it was.
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD   := build/model
MODEL_NAMES   := messages messages_retry regenerator regenerator_upstream regenerator_stall
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-negative

# The message model runs at two sizes. The second drops low-power entry and keepalives to afford five header
# packets and the other port's copies in the store.
$(MODEL_BUILD)/messages_retry.m: model/messages.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  HPS *: *\)3;/\15;/' -e 's/^\(  OTHER_WINDOW *: *\)0;/\11;/' \
	  -e 's/^\(  LOW_POWER *: *\)true;/\1false;/' $< > $@
	test $$(grep -c '^  HPS *: *5;\|^  OTHER_WINDOW *: *1;\|^  LOW_POWER *: *false;' $@) -eq 3

$(MODEL_BUILD)/regenerator_upstream.m: model/regenerator.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  UPSTREAM *: *\)false;/\1true;/' $< > $@
	grep -q '^  UPSTREAM *: *true;' $@

# The stall run takes 3 header packets and leaves the other port's retry to the run above. With 4 header packets it
# came too close to the limit.
$(MODEL_BUILD)/regenerator_stall.m: model/regenerator.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^\(  UPSTREAM *: *\)false;/\1true;/' -e 's/^\(  STALL *: *\)false;/\1true;/' \
	  -e 's/^\(  HPS *: *\)4;/\13;/' -e 's/^\(  OTHER_RETRY *: *\)true;/\1false;/' $< > $@
	test $$(grep -c '^  UPSTREAM *: *true;\|^  STALL *: *true;\|^  HPS *: *3;\|^  OTHER_RETRY *: *false;' $@) -eq 4

# The verifier has no run-time options, so the thread count is fixed when rumur generates it.
$(MODEL_BUILD)/messages_retry $(MODEL_BUILD)/regenerator_upstream $(MODEL_BUILD)/regenerator_stall: \
  $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m
$(MODEL_BUILD)/messages $(MODEL_BUILD)/regenerator: $(MODEL_BUILD)/%: model/%.m
$(MODEL_NAMES:%=$(MODEL_BUILD)/%):
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# A run passes only when it ends within the limit and the verifier reports no error.
define model_run
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	echo "model $(1):"; \
	test $$status -ne 124 || echo "	stopped at the limit of $(MODEL_LIMIT) s"; \
	sed -n '/^Status:/,$$p' $(MODEL_BUILD)/$(1).log | grep -v '^$$'; \
	test $$status -eq 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log
endef

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@$(call model_run,messages)
	@$(call model_run,messages_retry)
	@$(call model_run,regenerator)
	@$(call model_run,regenerator_upstream)
	@$(call model_run,regenerator_stall)

# NEGATIVE RUN, HANDLING TABLE OFF

$(MODEL_BUILD)/messages_no_table.m: model/messages.m
	mkdir -p $(MODEL_BUILD)
	sed 's/^\(  LC_TABLE *: *\)true;/\1false;/' $< > $@
	grep -q '^  LC_TABLE *: *false;' $@

# Keepalives that cross the tunnel fail first, so the run collects every failure and looks for the duplicate answer.
# The verifier exits with 0 when it explores every state below the error limit, so the log is what decides.
$(MODEL_BUILD)/messages_no_table: $(MODEL_BUILD)/messages_no_table.m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --max-errors 1000000 --counterexample-trace off \
	  --output $@.c $<
	cc $(MODEL_CFLAGS) -o $@ $@.c -lpthread

# NEGATIVE RUN, RESEND COUNTED AS SENT AT THE MERGE

$(MODEL_BUILD)/regenerator_stall_at_merge.m: $(MODEL_BUILD)/regenerator_stall.m
	sed 's/^\(  SENT_REPORT *: *\)true;/\1false;/' $< > $@
	grep -q '^  SENT_REPORT *: *false;' $@

# The released copy is the first error, so the verifier stops there with exit status 1, and the log keeps its trace.
$(MODEL_BUILD)/regenerator_stall_at_merge: $(MODEL_BUILD)/regenerator_stall_at_merge.m
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@.c $<
	cc $(MODEL_CFLAGS) -o $@ $@.c -lpthread

model-negative: $(MODEL_BUILD)/messages_no_table $(MODEL_BUILD)/regenerator_stall_at_merge
	@timeout $(MODEL_LIMIT) $(MODEL_BUILD)/messages_no_table > $(MODEL_BUILD)/messages_no_table.log 2>&1; \
	status=$$?; \
	echo "model messages, handling table off:"; \
	grep 'Assertion failed\|violated\|failed$$' $(MODEL_BUILD)/messages_no_table.log | sed 's/.*[0-9]: //' | sort | uniq -c; \
	test $$status -ne 124 \
	  && grep -q 'second LAU or LXU at the host' $(MODEL_BUILD)/messages_no_table.log
	@status=0; \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/regenerator_stall_at_merge > $(MODEL_BUILD)/regenerator_stall_at_merge.log 2>&1 \
	  || status=$$?; \
	echo "model regenerator_stall, resend counted as sent at the merge:"; \
	grep 'Assertion failed\|violated\|failed$$' $(MODEL_BUILD)/regenerator_stall_at_merge.log | sed 's/.*[0-9]: //' \
	  || true; \
	sed -n '/^Status:/,$$p' $(MODEL_BUILD)/regenerator_stall_at_merge.log | grep -v '^$$' || true; \
	test $$status -ne 124 \
	  && grep -q 'resend of a released copy on west_tx' $(MODEL_BUILD)/regenerator_stall_at_merge.log

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)

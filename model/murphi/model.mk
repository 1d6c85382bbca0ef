# -----------------------------------------------------------------------------
# model.mk
# Murphi models of the SRAM ring ordering rules
# -----------------------------------------------------------------------------

MODEL_SRC     := model/murphi
MODEL_OUT     := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

MODEL_GOOD   := tpg_crossing tpg_rmw
MODEL_FAULTS := tpg_crossing_early_release tpg_rmw_no_forwarding tpg_rmw_same_edge_reuse
MODEL_ALL    := $(MODEL_GOOD) $(MODEL_FAULTS)

.PHONY: model model-tools

model: $(MODEL_GOOD:%=$(MODEL_OUT)/%.pass) $(MODEL_FAULTS:%=$(MODEL_OUT)/%.fail)

model-tools:
	@for tool in rumur cc timeout; do \
	  command -v $$tool > /dev/null || { echo "model: $$tool not found (rumur is the Debian package rumur)"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Seeded faults
# -----------------------------------------------------------------------------

# Tracker decrement moved from the write-back to the RMW read
$(MODEL_OUT)/tpg_crossing_early_release.m: $(MODEL_SRC)/tpg_crossing.m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_OUT)
	sed -e '/-- decrement at the write-back/,+3d' \
	    -e 's/^    held_pulses\[e\]\[p\]\[h\] := 0;$$/& tracker[e].count := tracker[e].count - 1; check_complete(e);/' \
	    $< > $@
	@if grep -q 'decrement at the write-back' $@ || ! grep -q ':= 0; tracker\[e\].count' $@; then \
	  echo "model: fault patch did not apply to $<"; rm -f $@; exit 1; \
	fi

# One-cycle forwarding removed
$(MODEL_OUT)/tpg_rmw_no_forwarding.m: $(MODEL_SRC)/tpg_rmw.m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_OUT)
	sed -e '/-- One-cycle forwarding/,/^  end;/d' $< > $@
	@if grep -q 'rd_data := wb_value' $@ || ! grep -q 'rd_stale := wb_writes' $@; then \
	  echo "model: fault patch did not apply to $<"; rm -f $@; exit 1; \
	fi

# Row freed by a release read latched at the same edge as the ring-full test
$(MODEL_OUT)/tpg_rmw_same_edge_reuse.m: $(MODEL_SRC)/tpg_rmw.m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_OUT)
	sed -e 's/^    lost := ring\[c\].state != FREE;$$/    lost := ring[c].state != FREE \& !(release < QUEUE_DEPTH \& rel_tag = c \& queue[release].others != WAITING);/' \
	    $< > $@
	@if ! grep -q 'rel_tag = c & queue' $@; then \
	  echo "model: fault patch did not apply to $<"; rm -f $@; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Verifiers
# -----------------------------------------------------------------------------

$(MODEL_GOOD:%=$(MODEL_OUT)/%.c): $(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m | model-tools
	@mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --colour off $< --output $@

$(MODEL_FAULTS:%=$(MODEL_OUT)/%.c): $(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --colour off $< --output $@

$(MODEL_ALL:%=$(MODEL_OUT)/%): $(MODEL_OUT)/%: $(MODEL_OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A model passes only when the verifier exits 0 and reports no error.
$(MODEL_GOOD:%=$(MODEL_OUT)/%.pass): $(MODEL_OUT)/%.pass: $(MODEL_OUT)/%
	@rm -f $@
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  echo "model: $* FAILED (exit $$status), see $(MODEL_OUT)/$*.log"; \
	  grep -h -m1 -E 'Assertion failed|invariant ".*" failed|violated|deadlock|error' $(MODEL_OUT)/$*.log || true; \
	  exit 1; \
	fi; \
	echo "model: $* passed, $$(grep -h -E '[0-9]+ states, ' $(MODEL_OUT)/$*.log | sed 's/^[[:space:]]*//')"
	@touch $@

# A seeded fault passes only when the verifier reports an assertion,
# invariant or liveness failure in it.
$(MODEL_FAULTS:%=$(MODEL_OUT)/%.fail): $(MODEL_OUT)/%.fail: $(MODEL_OUT)/%
	@rm -f $@
	@status=0; \
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_OUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 1 ] || ! grep -q -E 'Assertion failed|invariant ".*" failed|liveness property ".*" violated' $(MODEL_OUT)/$*.log; then \
	  echo "model: seeded fault $* was not caught (exit $$status), see $(MODEL_OUT)/$*.log"; \
	  exit 1; \
	fi; \
	echo "model: seeded fault $* caught, $$(grep -h -m1 -o -E 'Assertion failed.*|invariant ".*" failed|liveness property ".*" violated' $(MODEL_OUT)/$*.log)"
	@touch $@

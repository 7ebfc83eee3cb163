MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# Deadlock modes. The pipeline model idles in a cycle that changes nothing, so
# only a state without any successor is a deadlock there, and progress is left
# to its liveness property.
DEADLOCK_gbn_messages := stuttering
DEADLOCK_gbn_pipeline := stuck

.PHONY: model model-fault model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { \
	  echo "model: $(RUMUR) not found, install the Debian package rumur (apt-get install -y rumur)" >&2; \
	  exit 1; }
	@mkdir -p $(MODEL_BUILD)

# $(1) model source, $(2) name in the build folder, $(3) deadlock mode.
# Leaves the verifier's exit code in $(MODEL_BUILD)/$(2).rc.
define model_run
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(3) \
	  --output $(MODEL_BUILD)/$(2).c $(1)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || status=$$?; \
	  echo $$status > $(MODEL_BUILD)/$(2).rc
endef

# PASSING RUNS
model: model-tool
	$(call model_run,model/gbn_messages.m,gbn_messages,$(DEADLOCK_gbn_messages))
	$(call model_run,model/gbn_pipeline.m,gbn_pipeline,$(DEADLOCK_gbn_pipeline))
	@failed=0; \
	for name in gbn_messages gbn_pipeline; do \
	  log=$(MODEL_BUILD)/$$name.log; status=$$(cat $(MODEL_BUILD)/$$name.rc); \
	  if [ "$$status" = 0 ] && grep -q 'No error found' $$log && grep -q 'states, .* rules fired' $$log; then \
	    echo "model $$name: pass, $$(grep 'rules fired in' $$log | sed 's/^[[:space:]]*//')"; \
	  else \
	    [ "$$status" = 124 ] && echo "model $$name: FAIL, time-out after $(MODEL_TIMEOUT) s" \
	      || echo "model $$name: FAIL, exit $$status, see $$log"; \
	    grep -A2 'error trace for' $$log | tail -1 || true; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# BROKEN COPIES
# Each copy must fail with the named violation. In the two limit copies a NAK
# also moves the limit back, so fresh data can take a PSN that is owed a replay.
# The credit copy makes replays wait for end-to-end credit, and the parallel copy
# lets the grant taken from the registered NAK follow a NAK for the limit itself.
FAULT_gbn_messages_limit := s/^\( *\)s\.next := p;  -- rewind$$/\1s.next := p; s.limit := p;/
FAULT_gbn_messages_credit := s/^\( *\)s\.next != s\.limit & link_count < LINK_DEPTH$$/& \& (s.unlimited | before(s.next, s.credit_limit))/
FAULT_gbn_pipeline_limit := s/^\( *\)c\.oldest := word_psn;$$/& c.limit := word_psn;/
FAULT_gbn_pipeline_parallel := s/if word_psn != limit\[word_qp\] then/if true then/

EXPECT_gbn_messages_limit := Assertion failed
EXPECT_gbn_messages_credit := deadlock|liveness
EXPECT_gbn_pipeline_limit := Assertion failed
EXPECT_gbn_pipeline_parallel := replay of a PSN that is not outstanding

model-fault: model-tool
	@failed=0; \
	for fault in gbn_messages_limit gbn_messages_credit gbn_pipeline_limit gbn_pipeline_parallel; do \
	  case $$fault in \
	    gbn_messages_limit) model=gbn_messages; script='$(FAULT_gbn_messages_limit)'; expect='$(EXPECT_gbn_messages_limit)';; \
	    gbn_messages_credit) model=gbn_messages; script='$(FAULT_gbn_messages_credit)'; expect='$(EXPECT_gbn_messages_credit)';; \
	    gbn_pipeline_limit) model=gbn_pipeline; script='$(FAULT_gbn_pipeline_limit)'; expect='$(EXPECT_gbn_pipeline_limit)';; \
	    gbn_pipeline_parallel) model=gbn_pipeline; script='$(FAULT_gbn_pipeline_parallel)'; expect='$(EXPECT_gbn_pipeline_parallel)';; \
	  esac; \
	  copy=$(MODEL_BUILD)/fault_$$fault; \
	  sed "$$script" model/$$model.m > $$copy.m; \
	  if cmp -s model/$$model.m $$copy.m; then \
	    echo "model-fault $$fault: FAIL, the patch did not apply"; failed=1; continue; \
	  fi; \
	  case $$model in gbn_messages) deadlock=$(DEADLOCK_gbn_messages);; *) deadlock=$(DEADLOCK_gbn_pipeline);; esac; \
	  if ! $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$copy.c $$copy.m \
	     || ! $(MODEL_CC) -o $$copy $$copy.c -lpthread; then \
	    echo "model-fault $$fault: FAIL, the broken copy did not build"; failed=1; continue; \
	  fi; \
	  status=0; timeout $(MODEL_TIMEOUT) $$copy > $$copy.log 2>&1 || status=$$?; \
	  found=$$( { grep -A2 'error trace for' $$copy.log | tail -1; grep -o 'liveness property .* violated' $$copy.log; } \
	    | sed 's/^[[:space:]]*//' | head -1 || true); \
	  if [ "$$status" != 0 ] && [ "$$status" != 124 ] && echo "$$found" | grep -Eq "$$expect"; then \
	    echo "model-fault $$fault: caught, $$found"; \
	  else \
	    echo "model-fault $$fault: FAIL, not caught (exit $$status) $$found"; failed=1; \
	  fi; \
	done; \
	exit $$failed

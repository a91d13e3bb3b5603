# Murphi models of the ordering rules

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 2
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# deadlock options per model
MODEL_OPTIONS_pa_messages := --deadlock-detection stuck
MODEL_OPTIONS_pa_pipeline := --deadlock-detection stuttering

# negative runs: model, edit of its constants, error the checker must report
MODEL_BROKEN := \
  pa_messages:FAULT/0/1:back.reference.to.a.freed.region \
  pa_messages:FAULT/0/2:back.reference.to.a.freed.region \
  pa_messages:FAULT/0/3:return.written.into.another.batch \
  pa_messages:FAULT/0/4:slot.read.before.its.batch.was.released \
  pa_messages:REGIONS/4/3:every.batch.done.and.its.regions.returned \
  pa_pipeline:FAULT/0/1:slot.read.after.its.region.was.freed \
  pa_pipeline:FAULT/0/2:write.grant.without.a.staged.vertex \
  pa_pipeline:FAULT/0/3:slot.read.after.its.region.was.freed \
  pa_pipeline:REGIONS/4/3:deadlock

.PHONY: model model-broken

model:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in pa_messages pa_pipeline; do \
	  case $$name in \
	    pa_messages) options="$(MODEL_OPTIONS_pa_messages)" ;; \
	    pa_pipeline) options="$(MODEL_OPTIONS_pa_pipeline)" ;; \
	  esac; \
	  echo "model: generating $$name"; \
	  rumur --quiet --threads $(MODEL_THREADS) --pack-state off $$options \
	    --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: checking $$name (time-out $(MODEL_TIMEOUT) s)"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -A2 '^State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log || true; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

# Every variant must fail with its own error, so that the checks are seen to
# catch a broken rule and not only a time-out or a build error.
model-broken:
	@mkdir -p $(MODEL_BUILD)
	@set -e; for entry in $(MODEL_BROKEN); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; edit=$${rest%%:*}; expect=$${rest#*:}; \
	  constant=$${edit%%/*}; values=$${edit#*/}; old=$${values%%/*}; new=$${values#*/}; \
	  variant=$$name.$$constant$$new; \
	  case $$name in \
	    pa_messages) options="$(MODEL_OPTIONS_pa_messages)" ;; \
	    pa_pipeline) options="$(MODEL_OPTIONS_pa_pipeline)" ;; \
	  esac; \
	  echo "model-broken: $$variant ($$constant $$old -> $$new)"; \
	  sed "s/^  $$constant : $$old;/  $$constant : $$new;/" $(MODEL_DIR)/$$name.m > $(MODEL_BUILD)/$$variant.m; \
	  if cmp -s $(MODEL_DIR)/$$name.m $(MODEL_BUILD)/$$variant.m; then \
	    echo "model-broken: $$constant : $$old not found in $$name"; exit 1; \
	  fi; \
	  rumur --quiet --threads $(MODEL_THREADS) --pack-state off $$options \
	    --output $(MODEL_BUILD)/$$variant.c $(MODEL_BUILD)/$$variant.m; \
	  cc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$variant $(MODEL_BUILD)/$$variant.c -lpthread; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$variant > $(MODEL_BUILD)/$$variant.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model-broken: $$variant timed out"; exit 1; \
	  fi; \
	  if [ $$status -eq 0 ] || ! grep -q "$$expect" $(MODEL_BUILD)/$$variant.log; then \
	    echo "model-broken: $$variant did not report '$$expect' (exit $$status)"; exit 1; \
	  fi; \
	  echo "model-broken: $$variant reported the expected error"; \
	done

# revision b1's bench on broken copies of its sources: each case must end in BENCH FAIL with the error that its
# check gives, in every run named after it
BENCH_CASES_DIR := $(BUILD)/verif/bench_cases
BENCH_CASES_SIM = timeout 900 poppy sim --timescale 1ns/1ps --threads 1 --build-threads 4
BENCH_CASES_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# case:run:text of the expected error
BENCH_CASES ?= \
  b1_response_late:test=latency:answered.4.aclk.cycles.after.its.handshake,.expected.3 \
  b1_response_late:test=spare+seed=1:answered.4.aclk.cycles.after.its.handshake,.expected.3 \
  b1_access_repeated:test=spare+seed=1:a.read.of.SPARE.taken \
  b1_access_repeated:test=errors+seed=1:CORRECTED.of.slice.0.reads.0.after.a.write

.PHONY: b1-bench-cases
b1-bench-cases: b1-src
	@failed=0; for entry in $(BENCH_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; run=$$(echo "$${rest%%:*}" | sed -e 's/^/+/' -e 's/+/ +/2g'); \
	  text=$$(echo "$${rest#*:}" | tr . ' '); dir=$(BENCH_CASES_DIR)/$$name; \
	  if [ ! -d $$dir/src ]; then \
	    mkdir -p $$dir/src && cp -r $(B1_SRC)/rtl $(B1_SRC)/tb $$dir/src/ && \
	    patch -d $$dir/src -p1 --forward --fuzz=0 --no-backup-if-mismatch --quiet < tests/cases/$$name.patch \
	      || { echo "bench case $$name: patch does not apply"; rm -rf $$dir; failed=1; continue; }; \
	    python3 tb/design_runs.py designs/nx_exchange_b1.json files | sed -e "s|^$(B1_SRC)/|$$dir/src/|" > $$dir/files.f; \
	    ls rtl/macros/*.sv $(BENCH_CASES_CELLS) >> $$dir/files.f; \
	  fi; \
	  log=$$dir/$$(echo "$${rest%%:*}" | tr '+=' ',_').log; \
	  $(BENCH_CASES_SIM) --cache $$dir/cache -f $$dir/files.f --top nx_tb $$run +period_ns=0.889 > $$log 2>&1; \
	  if tail -1 $$log | grep -q '^BENCH FAIL' && grep -q -F "$$text" $$log; then \
	    echo "bench case $$name $$run: fails as it must ($$(grep -c '^ERROR' $$log) errors)"; \
	  else \
	    echo "bench case $$name $$run: NOT caught"; tail -2 $$log; failed=1; \
	  fi; \
	done; rm -rf $(BENCH_CASES_DIR); test $$failed = 0

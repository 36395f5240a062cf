SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_STATUS := $(BUILD)/signoff_status

# every level from the RTL to GDS, the sign-off command on each, then the own checks;
# a failing step is recorded and the rest still run, and the target fails at the end
.PHONY: signoff signoff-slice signoff-top signoff-own signoff-summary

signoff: signoff-summary

signoff-slice:
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) slice-gds slice-views slice-routed-picture > $(SIGNOFF_STATUS)/slice_build.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/slice_build
	signoff run signoff/nx_slice.toml > $(SIGNOFF_STATUS)/slice_signoff.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/slice_signoff; tail -3 $(SIGNOFF_STATUS)/slice_signoff.log

signoff-top: signoff-slice
	$(MAKE) top-gds top-routed-picture > $(SIGNOFF_STATUS)/top_build.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/top_build
	signoff run signoff/nx_exchange.toml > $(SIGNOFF_STATUS)/top_signoff.log 2>&1; \
	  echo $$? > $(SIGNOFF_STATUS)/top_signoff; tail -3 $(SIGNOFF_STATUS)/top_signoff.log

# own checks of what the command does not measure, on the runs above
signoff-own: signoff-top
	for check in targets ir-top ir-check flat-timing flat-clocks; do \
	  $(MAKE) $$check > $(SIGNOFF_STATUS)/$$check.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$$check; \
	done
	$(MAKE) scan-shift SCAN_SHIFT_SLICE_NETLIST=$(BUILD)/nx_slice/final.v SCAN_SHIFT_TOP_NETLIST=$(BUILD)/nx_exchange/final.v \
	  > $(SIGNOFF_STATUS)/scan-shift.log 2>&1; echo $$? > $(SIGNOFF_STATUS)/scan-shift

signoff-summary: signoff-own
	@failed=0; for step in slice_build slice_signoff top_build top_signoff targets ir-top ir-check flat-timing flat-clocks scan-shift; do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$step 2>/dev/null || echo missing); \
	  printf '%-16s %s\n' $$step "$$([ "$$status" = 0 ] && echo passed || echo "failed ($$status)")"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; grep -h '^SIGNOFF ' $(SIGNOFF_STATUS)/slice_signoff.log $(SIGNOFF_STATUS)/top_signoff.log; exit $$failed

# ============================================================================
# checks.mk : project's own checks beside sign-off
# ============================================================================

.PHONY: reset-xcheck reset-xcheck-fault

# Four-state reset simulation of both levels
reset-xcheck:
	tests/reset/run.sh rtl

# The same check on a copy whose sequence_error register lost its reset
reset-xcheck-fault:
	rm -rf $(BUILD)/reset_xcheck/broken
	mkdir -p $(BUILD)/reset_xcheck/broken
	cp rtl/*.v $(BUILD)/reset_xcheck/broken/
	sed -i "s/            sequence_error <= 1'b0;//" $(BUILD)/reset_xcheck/broken/fec_intake.v
	! cmp -s rtl/fec_intake.v $(BUILD)/reset_xcheck/broken/fec_intake.v
	! tests/reset/run.sh $(BUILD)/reset_xcheck/broken > $(BUILD)/reset_xcheck/fault.log 2>&1
	grep -q "RESET XCHECK FAIL" $(BUILD)/reset_xcheck/fault.log
	@echo "reset-xcheck fails on the broken copy, as it must"

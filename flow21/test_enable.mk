# every clock gate's test enable from the scan_en port through buffers and an even number of inverters, on the
# routed netlist, and the same check with one gate's test enable tied low
TEST_ENABLE_LEF = $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
TEST_ENABLE_BAD = $(BUILD)/test_enable_bad

.PHONY: check-test-enable check-test-enable-bad check-scan-gates-closed check-scan-gates-closed-bad
check-test-enable: $(BUILD)/8_final.v
	@mkdir -p $(BUILD)/logs
	@log=$(BUILD)/logs/check_test_enable.log; \
	python3 scripts/check_test_enable.py $< --lef $(TEST_ENABLE_LEF) > $$log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|INFO)' $$log || tail -n 5 $$log; \
	test $$status -eq 0 && grep -q '^PASS' $$log

check-test-enable-bad: $(BUILD)/8_final.v
	@mkdir -p $(BUILD)/logs $(TEST_ENABLE_BAD)
	@python3 tests/cases/test_enable_tied.py $< $(TEST_ENABLE_BAD)/netlist.v > $(TEST_ENABLE_BAD)/tied.log 2>&1; \
	status=$$?; cat $(TEST_ENABLE_BAD)/tied.log; exit $$status
	@gate=$$(sed -n 's/^tied the test enable of \(.*\) low, .*/\1/p' $(TEST_ENABLE_BAD)/tied.log); \
	if python3 scripts/check_test_enable.py $(TEST_ENABLE_BAD)/netlist.v --lef $(TEST_ENABLE_LEF) \
	    > $(BUILD)/logs/check_test_enable_bad.log 2>&1; \
	then echo "the check passed a gate with its test enable tied low"; exit 1; \
	elif test -n "$$gate" && grep -F "FAIL: $$gate: SE tied low" $(BUILD)/logs/check_test_enable_bad.log; \
	then echo "the check failed on the bad case, as it must"; \
	else tail -n 5 $(BUILD)/logs/check_test_enable_bad.log; echo "the check stopped without a verdict"; exit 1; fi

# scan shift with the functional enable of every clock gate tied low, so that only scan_en opens the gates, and
# the same shift with one gate's test enable tied low as well
check-scan-gates-closed: $(SCAN)/models/made $(SCAN)/netlist.v
	@mkdir -p $(SCAN)/gates_closed
	@python3 scripts/gates_closed.py $(SCAN)/netlist.v $(SCAN)/gates_closed/netlist.v
	@start=$$(date +%s); $(call shift_chains,$(SCAN)/gates_closed/netlist.v,$(SCAN)/gates_closed); status=$$?; \
	echo "scan check with the gates closed after $$(( $$(date +%s) - start )) s"; exit $$status

check-scan-gates-closed-bad: $(SCAN)/models/made $(SCAN)/netlist.v
	@mkdir -p $(SCAN)/gates_closed_tied
	@python3 scripts/gates_closed.py $(SCAN)/netlist.v $(SCAN)/gates_closed_tied/closed.v
	@python3 tests/cases/test_enable_tied.py $(SCAN)/gates_closed_tied/closed.v $(SCAN)/gates_closed_tied/netlist.v
	@if $(call shift_chains,$(SCAN)/gates_closed_tied/netlist.v,$(SCAN)/gates_closed_tied); \
	then echo "the scan check passed a closed gate with its test enable tied low"; exit 1; \
	elif grep -q '^FAIL: chain' $(SCAN)/gates_closed_tied/shift.log; \
	then echo "the scan check failed on the bad case, as it must"; \
	else echo "the scan check stopped without a verdict"; exit 1; fi

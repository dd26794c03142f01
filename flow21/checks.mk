# share of the flops' data inputs with 102 ps of setup slack at SS against release 2.0's (15,187 of 17,983), and
# the same check with slower cells
SHARE_FLOOR_PCT ?= 84.45

.PHONY: slack-share-bar slack-share-bad
slack-share-bar: $(BUILD)/8_final.odb $(BUILD)/final.spef
	@mkdir -p $(BUILD)/logs
	@env SHARE_INPUT=$< SHARE_FLOOR_PCT=$(SHARE_FLOOR_PCT) $(call lay_out,scripts/slack_share.tcl,$(BUILD)/logs/slack_share.log); \
	status=$$?; \
	if grep -q '^setup slack at' $(BUILD)/logs/slack_share.log; then sed -n '/^setup slack at/,$$p' $(BUILD)/logs/slack_share.log; \
	else tail -n 5 $(BUILD)/logs/slack_share.log; status=1; fi; \
	if [ $$status -eq 0 ] && ! grep -q '^PASS: ' $(BUILD)/logs/slack_share.log; then \
	    echo "the check stopped without a verdict"; status=1; fi; \
	$(call own_pending,slack_share,$(BUILD)/logs/slack_share.log,^FAIL: .* below the bar of ); exit $$status

slack-share-bad: $(BUILD)/8_final.odb $(BUILD)/final.spef
	@mkdir -p $(BUILD)/logs
	@if env SHARE_INPUT=$< SHARE_FLOOR_PCT=$(SHARE_FLOOR_PCT) CHECK_CASE=tests/cases/slack_share_bad.tcl \
	    $(call lay_out,scripts/slack_share.tcl,$(BUILD)/logs/slack_share_bad.log); \
	then echo "the check passed a layout with slower cells"; exit 1; \
	elif grep '^FAIL: .* below the bar of' $(BUILD)/logs/slack_share_bad.log; then echo "the check failed on the bad case, as it must"; \
	else tail -n 5 $(BUILD)/logs/slack_share_bad.log; echo "the check stopped without a verdict"; exit 1; fi

ifeq ($(RELEASE)$(ECO_LAYOUT),)
# the extra bench's own runs on a release's RTL: release 2.0's, which releases 2.1 and 2.0 share, and release 2.2's
# (flow22/release.mk)
ifeq ($(GATING),)
$(error flow21/checks.mk reads GATING and R2_SRC, so it is included after flow2/gating.mk)
endif
# $(call gating_checks,design.json,folder)
define gating_checks
@rm -rf $(2) && mkdir -p $(2)
@start=$$(date +%s); python3 tests/gating/extra_bench.py $(1) $(2) > $(2)/result.log 2>&1; \
status=$$?; cat $(2)/result.log; \
if [ $$status -eq 0 ] && { grep -q ': FAIL$$' $(2)/result.log || \
    ! grep -q ': PASS$$' $(2)/result.log; }; then echo "the gating checks stopped without a verdict"; status=1; fi; \
echo "gating checks $$([ $$status -eq 0 ] && echo passed || echo failed) after $$(( $$(date +%s) - start )) s"; \
exit $$status
endef

.PHONY: gating-checks
gating-checks: $(R2_SRC)/design.json
	$(call gating_checks,$<,$(GATING)/checks)
endif

LANE_BUFFER_UNIT := tests/unit/lane_buffer
LANE_BUFFER_RTL := rtl/surigao_pkg.sv rtl/gray_sync.sv rtl/gray_decode.sv rtl/gray_decode_pipeline.sv \
  rtl/flush_handshake.sv rtl/lane_buffer_rx.sv rtl/lane_buffer_core.sv rtl/lane_regfile.sv rtl/lane_buffer.sv \
  models/fakeregfile_128x64.sv

# model:test:seed; "late" runs take the synchronizer test model, which takes
# a changing input one clock late at random
LANE_BUFFER_TESTS := random long full minimum rx_reset core_reset read_reset disable consecutive rejoin cuts slow_read
LANE_BUFFER_LATE_TESTS := rx_reset core_reset read_reset disable cuts slow_read
LANE_BUFFER_RUNS := $(foreach test,$(LANE_BUFFER_TESTS),$(foreach seed,1 2,ideal:$(test):$(seed))) \
  $(foreach test,$(LANE_BUFFER_LATE_TESTS),$(foreach seed,1 2 3 4,late:$(test):$(seed))) \
  $(foreach seed,$(shell seq 1 40),late:rejoin:$(seed))

.PHONY: unit-lane_buffer
unit: unit-lane_buffer

# every run is made, and the target fails if any of them failed
unit-lane_buffer:
	@mkdir -p $(BUILD)/unit/lane_buffer
	@rm -f $(BUILD)/unit/lane_buffer/*.log
	@status=0; runs=0; failed=0; \
	for run in $(LANE_BUFFER_RUNS); do \
	  model=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; seed=$${rest#*:}; \
	  if [ $$model = late ]; then sync=$(LANE_BUFFER_UNIT)/sync_cell.sv; else sync=rtl/sync_cell.sv; fi; \
	  log=$(BUILD)/unit/lane_buffer/$$model-$$test-$$seed.log; \
	  runs=$$((runs + 1)); \
	  if $(call simulate,$$sync $(LANE_BUFFER_RTL) $(LANE_BUFFER_UNIT)/lane_buffer_tb.sv,lane_buffer_tb,+test=$$test +seed=$$seed) > $$log 2>&1 \
	    && tail -n 1 $$log | grep -qx "BENCH PASS"; then :; else \
	    status=1; failed=$$((failed + 1)); \
	    echo "lane_buffer_tb $$model +test=$$test +seed=$$seed failed"; \
	    grep -E "^ERROR|FAIL" $$log | head -5; \
	  fi; \
	done; \
	echo "lane_buffer_tb: $$runs runs, $$failed failed"; \
	grep -ho "slowest [0-9]* core cycles" $(BUILD)/unit/lane_buffer/*.log | sort -k2 -n | tail -n 1 | sed 's/^/lane_buffer_tb: rejoin, /'; \
	exit $$status

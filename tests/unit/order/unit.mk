ifndef simulate
include tools/tools.mk
endif

ORDER_UNIT_DIR := tests/unit/order
ORDER_UNIT_FILES := rtl/surigao_pkg.sv models/fakeram7_128x64.sv rtl/table_ram.sv rtl/order_lookup.sv \
  rtl/order_stage.sv rtl/lane_writer.sv rtl/queue_state.sv \
  $(ORDER_UNIT_DIR)/order_bench_pkg.sv $(ORDER_UNIT_DIR)/lane_sources.sv $(ORDER_UNIT_DIR)/bank_sink.sv \
  $(ORDER_UNIT_DIR)/order_bench.sv
ORDER_UNIT_CASES := preload single same_lane pairs straddle visible timeout long rejoin table shared random crowded

# every case runs even after a failure, and the target fails if any case failed
.PHONY: unit-order
unit-order:
	@failed=""; \
	for name in $(ORDER_UNIT_CASES); do \
	  $(call simulate,$(ORDER_UNIT_FILES),order_bench,+case=$$name) || failed="$$failed $$name"; \
	done; \
	$(call simulate,$(ORDER_UNIT_FILES) $(ORDER_UNIT_DIR)/order_bench_narrow.sv,order_bench_narrow,+case=narrow) \
	  || failed="$$failed narrow"; \
	if [ -n "$$failed" ]; then echo "unit-order failed:$$failed"; exit 1; fi

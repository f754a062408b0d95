ifndef simulate
include tools/tools.mk
endif

LANE_FRONT_UNIT := tests/unit/lane_front
LANE_FRONT_RTL := rtl/surigao_pkg.sv rtl/frame_parser.sv rtl/tuple_order.sv rtl/toeplitz_hash.sv \
  rtl/lane_front_tracker.sv rtl/lane_front.sv $(LANE_FRONT_UNIT)/lane_front_ref_pkg.sv
LANE_FRONT_WIDTHS := 64 71 72 96

.PHONY: unit-lane_front
unit: unit-lane_front

# both benches at the planned slice width, at the ends of the accepted range and at a width that
# is not a byte multiple. every run is made, and any failure fails the target.
unit-lane_front:
	@mkdir -p $(BUILD)/unit/lane_front
	@status=0; \
	for width in $(LANE_FRONT_WIDTHS); do \
	  for top in toeplitz_hash_tb lane_front_tb; do \
	    log=$(BUILD)/unit/lane_front/$${top}_$${width}.log; \
	    $(call simulate,$(LANE_FRONT_RTL) $(LANE_FRONT_UNIT)/$${top}.sv,$${top},-GSLICE_BITS=$${width}) > $$log 2>&1 || status=1; \
	    grep -E "^(ERROR|[a-z0-9 ]+: frames|$${top} )" $$log | head -40; \
	    tail -n 1 $$log | grep -q " 0 errors$$" || { echo "$$top at $$width failed, see $$log"; status=1; }; \
	  done; \
	done; \
	exit $$status

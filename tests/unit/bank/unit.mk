ifndef simulate
include tools/tools.mk
endif
BUILD ?= build

BANK_UNIT := tests/unit/bank
BANK_RTL := rtl/surigao_pkg.sv models/fakeram_256x128.sv rtl/bank_ram.sv rtl/bank_port.sv rtl/bank_array.sv
FLUSH_RTL := $(BANK_RTL) rtl/stream_buffer.sv rtl/flush_gather.sv

BANK_FILES := $(BANK_RTL) $(BANK_UNIT)/bank_array_tb.sv
BANK_DIRECT_FILES := $(BANK_FILES) $(BANK_UNIT)/bank_array_direct_tb.sv
FLUSH_FILES := $(FLUSH_RTL) $(BANK_UNIT)/flush_gather_tb.sv

# bench.test
BANK_RUNS := bank_array_tb.random bank_array_tb.convoy bank_array_tb.continuous bank_array_tb.pairs \
  bank_array_direct_tb.random bank_array_direct_tb.convoy bank_array_direct_tb.pairs \
  flush_gather_tb.full flush_gather_tb.random flush_gather_tb.bursts flush_gather_tb.reset

.PHONY: unit-bank
unit: unit-bank

# every run is made, and the target fails if any of them failed
unit-bank:
	@mkdir -p $(BUILD)/unit/bank
	@status=0; \
	for run in $(BANK_RUNS); do \
	  bench=$${run%.*}; \
	  test=$${run#*.}; \
	  case $$bench in \
	    flush_gather_tb) files="$(FLUSH_FILES)";; \
	    bank_array_direct_tb) files="$(BANK_DIRECT_FILES)";; \
	    *) files="$(BANK_FILES)";; \
	  esac; \
	  log=$(BUILD)/unit/bank/$$run.log; \
	  echo "$$bench +test=$$test"; \
	  $(call simulate,$$files,$$bench,+test=$$test) > $$log 2>&1 || status=1; \
	  grep -E "^(ERROR|BENCH|convoy|four|backlog|pairs|[0-9]+ (writes|beats))" $$log | head -20 || tail -n 5 $$log; \
	  tail -n 1 $$log | grep -qx "BENCH PASS" || status=1; \
	done; \
	exit $$status

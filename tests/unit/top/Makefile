# Unit benches of the top's own units: make [run-NAME].

ROOT := ../../..
BUILD := $(ROOT)/build/top-rtl/unit
PKG := $(ROOT)/rtl/hilo_pkg.sv
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique

BENCHES := test_clock registers cmd_decode merge

test_clock_RTL := hilo_test_clock.sv hilo_clock_gate.sv
registers_RTL := hilo_apb_regs.sv hilo_ctrl.sv hilo_sync.sv hilo_reset_sync.sv
cmd_decode_RTL := hilo_cmd_decode.sv hilo_distribute.sv
merge_RTL := hilo_merge.sv hilo_sync_track.sv

all: $(addprefix run-,$(BENCHES))

run-%: $(BUILD)/%/bench
	$< +verilator+seed+7 +verilator+rand+reset+2 | tee $(BUILD)/$*.log
	! grep -q "BENCH FAIL" $(BUILD)/$*.log
	grep "^BENCH" $(BUILD)/$*.log | tail -1 | grep -q "BENCH PASS"

.SECONDEXPANSION:
$(BUILD)/%/bench: hilo_%_tb.sv $(PKG) $$(addprefix $(ROOT)/rtl/,$$($$*_RTL))
	mkdir -p $(BUILD)/$*
	$(VERILATOR) --top-module hilo_$*_tb -o bench -Mdir $(BUILD)/$* $(PKG) $(addprefix $(ROOT)/rtl/,$($*_RTL)) \
	  $(KIT_CELLS) hilo_$*_tb.sv

.PHONY: all

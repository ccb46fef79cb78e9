# Enable window bench: make [PLANT=window]. PLANT=window builds it on a copy of
# hilo_slice.sv in which tracking starts in the cycle that ENABLE rises, and the
# run must then fail.

ROOT := ../../..
PLANT ?=
BUILD ?= $(ROOT)/build/unit-enable-window/$(or $(PLANT),rtl)
RTL := $(filter-out $(ROOT)/rtl/hilo_pkg.sv $(ROOT)/rtl/hilo_top.sv $(ROOT)/rtl/hilo_slice.sv,$(wildcard $(ROOT)/rtl/hilo_slice*.sv $(ROOT)/rtl/hilo_walker.sv $(ROOT)/rtl/hilo_update.sv $(ROOT)/rtl/hilo_fwd_buffer.sv $(ROOT)/rtl/hilo_mem_arb.sv $(ROOT)/rtl/hilo_free_list.sv $(ROOT)/rtl/hilo_out_queue.sv $(ROOT)/rtl/hilo_bist.sv $(ROOT)/rtl/hilo_init.sv $(ROOT)/rtl/hilo_sram_256x64.sv $(ROOT)/rtl/hilo_clock_gate.sv))
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

ifeq ($(PLANT),)
SLICE := $(ROOT)/rtl/hilo_slice.sv
else ifeq ($(PLANT),window)
SLICE := $(BUILD)/hilo_slice.sv
else
$(error PLANT=$(PLANT) is not known, only PLANT=window)
endif

run: $(BUILD)/Venable_window_tb
	$(BUILD)/Venable_window_tb

# The copy is not written unless exactly the two lines change.
$(BUILD)/hilo_slice.sv: $(ROOT)/rtl/hilo_slice.sv
	mkdir -p $(BUILD)
	sed -e '1i // Written by tests/unit/enable_window/Makefile from rtl/hilo_slice.sv, tracking from the cycle that ENABLE rises.' \
	  -e 's/^  assign tracking = track_enable_input && track_previous && /  assign tracking = track_enable_input \&\& /' \
	  -e 's/^  assign hold = track_enable_input && (!track_previous || /  assign hold = track_enable_input \&\& (/' \
	  $< > $@.tmp
	grep -qxF '  assign tracking = track_enable_input && !init_pending && !init_active;' $@.tmp || { echo "PLANT window: no tracking line to plant in $<"; exit 1; }
	grep -qxF '  assign hold = track_enable_input && (init_pending || init_active);' $@.tmp || { echo "PLANT window: no hold line to plant in $<"; exit 1; }
	test $$(diff $< $@.tmp | grep -c '^>') -eq 3 || { echo "PLANT window: sed did not change exactly the two lines of $<"; exit 1; }
	mv $@.tmp $@

$(BUILD)/Venable_window_tb: $(ROOT)/rtl/hilo_pkg.sv $(SLICE) $(RTL) enable_window_tb.sv $(ROOT)/tb/models/fakeram_256x64.sv $(KIT_CELLS)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-INITIALDLY --x-assign unique --x-initial unique \
	  --top-module enable_window_tb -Mdir $(BUILD) \
	  $(ROOT)/rtl/hilo_pkg.sv $(SLICE) $(RTL) $(ROOT)/tb/models/fakeram_256x64.sv $(KIT_CELLS) enable_window_tb.sv

.PHONY: run

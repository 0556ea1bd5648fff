ROOT      ?= $(abspath ../..)
BUILD     ?= $(ROOT)/build/unit
VERILATOR ?= verilator
SEEDS     ?= 1 2 3
JOBS      ?= 2

VFLAGS = --binary --timing -j $(JOBS) --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style

RTL    = $(ROOT)/rtl
MODELS = $(ROOT)/tb/models

BANK_FILES    = ladder_bank_tb.sv $(RTL)/ladder_bank.v $(RTL)/ladder_sram.v $(RTL)/clock_gate.v \
                $(MODELS)/fakeram7_128x64.v $(MODELS)/ICGx1_ASAP7_75t_L.v
TRIGGER_FILES = trigger_tb.sv $(RTL)/trigger.v $(GATE_FILES)
INGEST_FILES  = ingest_tb.sv $(RTL)/ingest.v
GATE_FILES    = $(RTL)/clock_gate.v $(MODELS)/ICGx1_ASAP7_75t_L.v
WALKER_FILES  = walker_tb.sv $(RTL)/walker.v $(RTL)/leg_slot.v $(RTL)/price_stage.v $(RTL)/out_arbiter.v \
                $(GATE_FILES)
PRICE_FILES   = price_stage_tb.sv $(RTL)/price_stage.v $(GATE_FILES)
ARBITER_FILES = out_arbiter_tb.sv $(RTL)/out_arbiter.v $(GATE_FILES)
DROP_FILES    = drop_crossing_tb.sv $(RTL)/drop_crossing.v $(RTL)/sync_2ff.v
FABRIC_FILES  = tb_fabric.sv ahb_lite_checker.sv $(RTL)/ahb_regs.v $(RTL)/def_crossing.v $(RTL)/sync_2ff.v \
                $(RTL)/reset_sync.v $(RTL)/revision_tie.v $(MODELS)/TIEHIx1_ASAP7_75t_L.v \
                $(MODELS)/TIELOx1_ASAP7_75t_L.v $(GATE_FILES)

.PHONY: all ladder_bank trigger ingest walker price_stage out_arbiter drop_crossing fabric reciprocal

all: ladder_bank trigger ingest walker price_stage out_arbiter drop_crossing fabric reciprocal

$(BUILD)/%/sim:
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) --top-module $*_tb -Mdir $(BUILD)/$* -o sim $(FILES)

$(BUILD)/ladder_bank/sim: FILES = $(BANK_FILES)
$(BUILD)/ladder_bank/sim: $(BANK_FILES)
$(BUILD)/trigger/sim: FILES = $(TRIGGER_FILES)
$(BUILD)/trigger/sim: $(TRIGGER_FILES)
$(BUILD)/ingest/sim: FILES = $(INGEST_FILES)
$(BUILD)/ingest/sim: $(INGEST_FILES)
$(BUILD)/walker/sim: FILES = $(WALKER_FILES)
$(BUILD)/walker/sim: $(WALKER_FILES)
$(BUILD)/price_stage/sim: FILES = $(PRICE_FILES)
$(BUILD)/price_stage/sim: $(PRICE_FILES)
$(BUILD)/out_arbiter/sim: FILES = $(ARBITER_FILES)
$(BUILD)/out_arbiter/sim: $(ARBITER_FILES)
$(BUILD)/drop_crossing/sim: FILES = $(DROP_FILES)
$(BUILD)/drop_crossing/sim: $(DROP_FILES)

# The fabric bench's top is tb_fabric
$(BUILD)/fabric/sim: $(FABRIC_FILES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VFLAGS) -Wno-TIMESCALEMOD --top-module tb_fabric -Mdir $(BUILD)/fabric -o sim $(FABRIC_FILES)

ladder_bank trigger ingest walker price_stage out_arbiter drop_crossing fabric: %: $(BUILD)/%/sim
	@for seed in $(SEEDS); do \
	    $(BUILD)/$*/sim +verilator+seed+$$seed > $(BUILD)/$*/run_$$seed.log 2>&1 || \
	    { tail -n 20 $(BUILD)/$*/run_$$seed.log; echo "$* seed $$seed failed"; exit 1; }; \
	    grep -h -v '^- ' $(BUILD)/$*/run_$$seed.log; \
	done

# The reciprocal table's exactness bound holds, and fails on a table with one entry off by one
reciprocal:
	@mkdir -p $(BUILD)/reciprocal
	tclsh reciprocal_bound.tcl $(RTL)/price_stage.v
	@sed 's/5.d7: reciprocal_next = 40.d\([0-9]*\)5;/5'"'"'d7: reciprocal_next = 40'"'"'d\14;/' $(RTL)/price_stage.v > $(BUILD)/reciprocal/wrong_table.v
	@! cmp -s $(RTL)/price_stage.v $(BUILD)/reciprocal/wrong_table.v || { echo "reciprocal: the wrong table was not made"; exit 1; }
	@if tclsh reciprocal_bound.tcl $(BUILD)/reciprocal/wrong_table.v > $(BUILD)/reciprocal/wrong_table.txt 2>&1; then \
	    echo "reciprocal: the bound passed a wrong table"; exit 1; \
	else echo "reciprocal: a wrong table fails: $$(grep -m1 FAIL $(BUILD)/reciprocal/wrong_table.txt)"; fi

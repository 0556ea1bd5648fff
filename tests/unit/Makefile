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
TRIGGER_FILES = trigger_tb.sv $(RTL)/trigger.v
INGEST_FILES  = ingest_tb.sv $(RTL)/ingest.v

.PHONY: all ladder_bank trigger ingest

all: ladder_bank trigger ingest

$(BUILD)/%/sim:
	$(VERILATOR) $(VFLAGS) --top-module $*_tb -Mdir $(BUILD)/$* -o sim $(FILES)

$(BUILD)/ladder_bank/sim: FILES = $(BANK_FILES)
$(BUILD)/ladder_bank/sim: $(BANK_FILES)
$(BUILD)/trigger/sim: FILES = $(TRIGGER_FILES)
$(BUILD)/trigger/sim: $(TRIGGER_FILES)
$(BUILD)/ingest/sim: FILES = $(INGEST_FILES)
$(BUILD)/ingest/sim: $(INGEST_FILES)

ladder_bank trigger ingest: %: $(BUILD)/%/sim
	@for seed in $(SEEDS); do \
	    $(BUILD)/$*/sim +verilator+seed+$$seed > $(BUILD)/$*/run_$$seed.log 2>&1 || \
	    { tail -n 20 $(BUILD)/$*/run_$$seed.log; echo "$* seed $$seed failed"; exit 1; }; \
	    grep -h -v '^- ' $(BUILD)/$*/run_$$seed.log; \
	done

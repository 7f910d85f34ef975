# -----------------------------------------------------------------------------
# Makefile
# Unit benches and timing estimates of the lane arithmetic
# -----------------------------------------------------------------------------
ROOT   := $(abspath ../..)
RTL    := $(ROOT)/rtl
BUILD  := $(ROOT)/build/units
COUNT  ?= 100000
SEED   ?= 1
JOBS   ?= 2

VECTORS := $(BUILD)/vectors
PACKAGE := $(RTL)/wme_pkg.sv
COMMON  := $(RTL)/wme_fp_prefix_add.sv $(RTL)/wme_fp_leading_zeros.sv $(RTL)/wme_fp_csa_tree.sv $(RTL)/wme_fp_booth_encode.sv $(RTL)/wme_fp_booth_rows.sv
ADDER   := $(PACKAGE) $(RTL)/wme_fp_prefix_add.sv $(RTL)/wme_fp_leading_zeros.sv $(RTL)/wme_fp_add.sv
MULTIPLIER := $(PACKAGE) $(COMMON) $(RTL)/wme_recip_seed.sv $(RTL)/wme_fp_mul.sv

VERILATOR := verilator --binary --timing -j $(JOBS) -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM

.PHONY: all vectors sim-add sim-mul sim-divide lint selftest timing clean

all: sim-add sim-mul sim-divide

# Vectors
vectors: $(VECTORS)/add.hex

$(VECTORS)/add.hex: gen_vectors.py fp_golden.py
	python3 gen_vectors.py --count $(COUNT) --seed $(SEED) --out $(VECTORS)

# Benches
$(BUILD)/sim_add/Vtb_fp_add: tb_fp_add.sv $(ADDER)
	$(VERILATOR) -Wno-UNUSEDSIGNAL --top-module tb_fp_add -Mdir $(BUILD)/sim_add $(ADDER) tb_fp_add.sv

$(BUILD)/sim_mul/Vtb_fp_mul: tb_fp_mul.sv $(MULTIPLIER)
	$(VERILATOR) -Wno-UNUSEDSIGNAL --top-module tb_fp_mul -Mdir $(BUILD)/sim_mul $(MULTIPLIER) tb_fp_mul.sv

$(BUILD)/sim_divide/Vtb_fp_divide: tb_fp_divide.sv $(MULTIPLIER)
	$(VERILATOR) -Wno-UNUSEDSIGNAL --top-module tb_fp_divide -Mdir $(BUILD)/sim_divide $(MULTIPLIER) tb_fp_divide.sv

sim-add: vectors $(BUILD)/sim_add/Vtb_fp_add
	$(BUILD)/sim_add/Vtb_fp_add +vectors=$(VECTORS)/add.hex +count=$$(wc -l < $(VECTORS)/add.hex)

sim-mul: vectors $(BUILD)/sim_mul/Vtb_fp_mul
	$(BUILD)/sim_mul/Vtb_fp_mul +vectors=$(VECTORS)/mul.hex +count=$$(wc -l < $(VECTORS)/mul.hex)

sim-divide: vectors $(BUILD)/sim_divide/Vtb_fp_divide
	$(BUILD)/sim_divide/Vtb_fp_divide +vectors=$(VECTORS)/divide.hex +count=$$(wc -l < $(VECTORS)/divide.hex) \
		+results=$(BUILD)/sim_divide/quotients.txt
	python3 check_quotients.py $(BUILD)/sim_divide/quotients.txt --count $$(wc -l < $(VECTORS)/divide.hex)

# Lint of the units alone
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module wme_fp_add $(ADDER)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module wme_fp_mul $(MULTIPLIER)

# Each bench must reject a vector file with one wrong expected bit
selftest: vectors $(BUILD)/sim_add/Vtb_fp_add $(BUILD)/sim_mul/Vtb_fp_mul $(BUILD)/sim_divide/Vtb_fp_divide
	mkdir -p $(BUILD)/selftest
	sed '100s/.$$/8/' $(VECTORS)/add.hex > $(BUILD)/selftest/add.hex
	sed '100s/.$$/9/' $(VECTORS)/mul.hex > $(BUILD)/selftest/mul.hex
	sed '100s/.$$/3/' $(VECTORS)/divide.hex > $(BUILD)/selftest/divide.hex
	! cmp -s $(VECTORS)/add.hex $(BUILD)/selftest/add.hex
	! cmp -s $(VECTORS)/mul.hex $(BUILD)/selftest/mul.hex
	! cmp -s $(VECTORS)/divide.hex $(BUILD)/selftest/divide.hex
	! $(BUILD)/sim_add/Vtb_fp_add +vectors=$(BUILD)/selftest/add.hex +count=$$(wc -l < $(VECTORS)/add.hex)
	! $(BUILD)/sim_mul/Vtb_fp_mul +vectors=$(BUILD)/selftest/mul.hex +count=$$(wc -l < $(VECTORS)/mul.hex)
	! $(BUILD)/sim_divide/Vtb_fp_divide +vectors=$(BUILD)/selftest/divide.hex +count=$$(wc -l < $(VECTORS)/divide.hex) \
		+results=$(BUILD)/selftest/quotients.txt
	@echo "RESULT selftest PASS: every bench rejected its corrupted vector file"

# Standalone synthesis and stage delays at the slow corner, LVT as in the lane flow
LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING      := $(BUILD)/timing

$(TIMING)/lib/merged.lib: merge_liberty.py
	mkdir -p $(TIMING)/lib
	for group in SIMPLE INVBUF AO OA; do gunzip -c $(LIBRARY_DIR)/asap7sc7p5t_$${group}_LVT_SS_*.lib.gz > $(TIMING)/lib/$$group.lib; done
	cp $(LIBRARY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(TIMING)/lib/SEQ.lib
	python3 merge_liberty.py $(TIMING)/lib/merged.lib $(TIMING)/lib/SIMPLE.lib $(TIMING)/lib/INVBUF.lib $(TIMING)/lib/AO.lib $(TIMING)/lib/OA.lib

timing-%: $(TIMING)/lib/merged.lib
	mkdir -p $(TIMING)/$*
	UNIT_TOP=timing_fp_$* UNIT_OUT=$(TIMING)/$* UNIT_LIBERTY=$(TIMING)/lib/merged.lib \
		UNIT_SEQUENTIAL=$(TIMING)/lib/SEQ.lib UNIT_SOURCES="$(if $(filter add,$*),$(ADDER),$(MULTIPLIER)) timing_fp_$*.sv" \
		yosys -c synth_unit.tcl > $(TIMING)/$*/yosys.log
	mkdir -p $(TIMING)/$*/lib
	ln -sf $(TIMING)/lib/SEQ.lib $(TIMING)/lib/merged.lib $(TIMING)/$*/lib/
	UNIT_TOP=timing_fp_$* UNIT_OUT=$(TIMING)/$* UNIT_LIB_DIR=$(TIMING)/$*/lib sta -no_init -no_splash -exit sta_unit.tcl > $(TIMING)/$*/sta.log
	grep -q "^RESULT structure PASS" $(TIMING)/$*/sta.log
	grep -q "^STAGE 3" $(TIMING)/$*/sta.log
	grep 'cells$$' $(TIMING)/$*/stat.txt
	awk -f stage_summary.awk $(TIMING)/$*/sta.log

timing: timing-add timing-mul

clean:
	rm -rf $(BUILD)/sim_add $(BUILD)/sim_mul $(BUILD)/sim_divide $(BUILD)/selftest $(VECTORS) $(TIMING)

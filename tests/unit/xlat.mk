# Unit bench of the translation block, run from the repository root:
#   make -f tests/unit/xlat.mk run icarus lint synth

BUILD := build/xlat

RTL := \
    rtl/wtu_xlat.v \
    rtl/wtu_prefetch.v \
    rtl/wtu_tlb.v \
    rtl/wtu_miss.v \
    rtl/wtu_walker.v \
    rtl/wtu_rf_64x64.v \
    rtl/wtu_rf_32x46.v

MODELS := \
    rtl/models/fakeregfile_64x64.v \
    rtl/models/fakeregfile_32x46.v

BENCH := tests/unit/xlat_tb.sv

.PHONY: all run icarus lint synth

all: lint run icarus synth

# The bench itself is not lint-clean under -Wall, so it is built with
# warnings that do not stop the build.
$(BUILD)/verilator/Vxlat_tb: $(BENCH) $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    --top-module xlat_tb --Mdir $(BUILD)/verilator $(BENCH) $(RTL) $(MODELS)

run: $(BUILD)/verilator/Vxlat_tb
	$(BUILD)/verilator/Vxlat_tb | tee $(BUILD)/verilator.log
	grep -qx "BENCH PASS" $(BUILD)/verilator.log && ! grep -q "BENCH FAIL" $(BUILD)/verilator.log

# Four-state run: also checks that no control output is unknown after reset
icarus: $(BENCH) $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/xlat_tb.vvp -s xlat_tb $(BENCH) $(RTL) $(MODELS)
	vvp -n $(BUILD)/xlat_tb.vvp | tee $(BUILD)/icarus.log
	grep -qx "BENCH PASS" $(BUILD)/icarus.log && ! grep -q "BENCH FAIL" $(BUILD)/icarus.log

lint:
	verilator --lint-only -Wall --top-module wtu_xlat $(RTL) $(MODELS)

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_verilog -sv $(RTL); read_verilog -sv -lib $(MODELS); synth -top wtu_xlat; stat"

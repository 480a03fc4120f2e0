# ----------------------------------------------------------------------------
# tb.mk  --  Testbench builds and runs under Verilator
# ----------------------------------------------------------------------------

TB_BUILD    := $(BUILD)/tb
TB_JOBS     := 4
TB_PERIOD   := 0.937
TB_SEED     := 1
TB_RUNS     := workload pairing split evict write_merge snoop backpressure way_disable registers resets model_cases random
TB_RTL      := rtl/l2c_pkg.sv $(filter-out rtl/l2c_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS   := sim/fakeram_256x128.sv sim/fakeram7_64x256.sv sim/ICGx1_ASAP7_75t_L.sv
TB_SOURCES  := tb/l2c_bank_tb.sv
TB_FLAGS    := --binary --timing -j $(TB_JOBS) --top-module l2c_bank_tb -Wno-fatal -Wno-lint -Wno-style

# Runs every test one at a time from the project root and prints its verdict
# and time. The random test takes its seed; the others take none. Lines that
# start with "- " are the simulator's own closing report and are skipped.
define tb_run_all
	@failed=0; \
	for test in $(TB_RUNS); do \
	  args="+test=$$test"; \
	  if [ $$test = random ]; then args="$$args +seed=$(TB_SEED)"; fi; \
	  log=$(1)/$$test.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(1)/obj/Vl2c_bank_tb $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "PASS  %-16s %6.2f s\n" $$test $$seconds; \
	  else \
	    printf "FAIL  %-16s %6.2f s  %s\n" $$test $$seconds $$log; \
	    failed=1; \
	  fi; \
	  grep "^FIGURE" $$log | sed 's/^/      /'; \
	done; \
	exit $$failed
endef

.PHONY: sim sim-lanes8

$(TB_BUILD)/default/obj/Vl2c_bank_tb: $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)/default
	verilator $(TB_FLAGS) --Mdir $(TB_BUILD)/default/obj $(TB_RTL) $(TB_MODELS) $(TB_SOURCES) > $(TB_BUILD)/default/build.log 2>&1 || (tail -n 20 $(TB_BUILD)/default/build.log; exit 1)

sim: $(TB_BUILD)/default/obj/Vl2c_bank_tb
	$(call tb_run_all,$(TB_BUILD)/default)

# The top's COMP_LANES default is changed in a copy of the RTL, so that the
# testbench builds the bank without a parameter override
$(TB_BUILD)/lanes8/obj/Vl2c_bank_tb: $(TB_RTL) $(TB_MODELS) $(TB_SOURCES)
	@rm -rf $(TB_BUILD)/lanes8/rtl
	@mkdir -p $(TB_BUILD)/lanes8/rtl
	cp $(TB_RTL) $(TB_BUILD)/lanes8/rtl/
	sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+COMP_LANES[[:space:]]*=[[:space:]]*)4/\18/' $(TB_BUILD)/lanes8/rtl/l2c_bank.sv
	grep -Eq 'parameter[[:space:]]+int[[:space:]]+COMP_LANES[[:space:]]*=[[:space:]]*8' $(TB_BUILD)/lanes8/rtl/l2c_bank.sv
	verilator $(TB_FLAGS) --Mdir $(TB_BUILD)/lanes8/obj $(addprefix $(TB_BUILD)/lanes8/,$(TB_RTL)) $(TB_MODELS) $(TB_SOURCES) > $(TB_BUILD)/lanes8/build.log 2>&1 || (tail -n 20 $(TB_BUILD)/lanes8/build.log; exit 1)

sim-lanes8: $(TB_BUILD)/lanes8/obj/Vl2c_bank_tb
	$(call tb_run_all,$(TB_BUILD)/lanes8)

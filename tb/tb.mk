# Testbench on RTL (Verilator) and the model's cases

TB_BUILD := build/tb
TB_TOP := tru_tb
TB_RTL := rtl/tru_pkg.sv $(filter-out rtl/tru_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS := sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv sim/fakeram_256x64.sv
TB_FILES := tb/tru_tb_pkg.sv tb/tru_subcore_agent.sv tb/tru_tex_pipe.sv tb/tru_l1_agent.sv \
            tb/tru_cfg_master.sv tb/tru_tb.sv
TB_RUNS := workload random:1 random:2 directed feedback park reset registers drops reset_pulses
TB_PERIOD_NS := 0.943

.PHONY: cases bench bench-build

# Regenerate the cases from the reference model
cases:
	python3 model/gen_cases.py --out tests/cases

bench-build: $(TB_BUILD)/obj/V$(TB_TOP)

$(TB_BUILD)/obj/V$(TB_TOP): $(TB_RTL) $(TB_MODELS) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j $(THREADS) \
	  --top-module $(TB_TOP) --Mdir $(TB_BUILD)/obj $(TB_RTL) $(TB_MODELS) $(TB_FILES) \
	  > $(TB_BUILD)/build.log 2>&1 || (tail -40 $(TB_BUILD)/build.log; exit 1)

# Run every case and require BENCH PASS as the last line of each
bench: bench-build
	@failed=0; \
	for run in $(TB_RUNS); do \
	  test=$${run%%:*}; args="+test=$$test"; log=$(TB_BUILD)/$$test.log; \
	  case $$run in *:*) seed=$${run#*:}; args="$$args +seed=$$seed"; log=$(TB_BUILD)/$${test}_$$seed.log;; esac; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/V$(TB_TOP) +verilator+seed+1 $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ]; then echo "PASS $$args ($$seconds s)"; \
	  else echo "FAIL $$args ($$seconds s): $$(grep -m1 'BENCH FAIL' $$log)"; failed=1; fi; \
	done; \
	exit $$failed

# Project checks, included by the Makefile

OPENROAD ?= openroad
CHECK_WORK ?= build/checks

# Layout under check: the signed-off one once it exists, else the final or the placed one
CHECK_LAYOUT ?= $(if $(wildcard build/repaired/$(TOP).def),repaired,$(if $(wildcard build/final/$(TOP).def),final,placed))
CHECK_DEF ?= build/$(CHECK_LAYOUT)/$(TOP).def
CHECK_NETLIST ?= build/$(CHECK_LAYOUT)/$(TOP).v

# Kit views for simulation and for reading netlists
CHECK_CELL_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
CHECK_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_MODELS = $(CHECK_CELL_VIEWS)/verilog/sg13g2_udp.v $(CHECK_CELL_VIEWS)/verilog/sg13g2_stdcell.v $(SRAM_MODELS) \
	$(CHECK_SRAM_VIEWS)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CHECK_LIBERTY = $(CHECK_CELL_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(MACROS),$(CHECK_SRAM_VIEWS)/lib/$(macro)_typ_1p20V_25C.lib)
CHECK_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# Four-state simulation with the SRAMs' functional models, netlists without timing
CHECK_SIMULATE = $(POPPY) sim --threads $(THREADS) +define+FUNCTIONAL
CHECK_SIMULATE_NETLIST = $(CHECK_SIMULATE) -nospecify
CHECK_TIMER = $(OPENROAD) -exit -no_init -no_splash -threads $(THREADS)

# Scan shift through every chain of the netlist
check-scan:
	@echo "check-scan: $(CHECK_NETLIST)"
	$(PYTHON) checks/scan_check.py --netlist $(CHECK_NETLIST) $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	  --work $(CHECK_WORK)/scan \
	  --simulate "$(CHECK_SIMULATE_NETLIST) --top scan_shift_tb checks/scan_shift_tb.sv {netlist} $(CHECK_MODELS) {plusargs}"

# Known control outputs after reset, in the RTL and the netlist
check-reset:
	@echo "check-reset: RTL and $(CHECK_NETLIST)"
	$(PYTHON) checks/reset_check.py --work $(CHECK_WORK)/reset \
	  --top rtl=rtl/$(TOP).sv \
	  --run "rtl=$(CHECK_SIMULATE) --top reset_tb checks/reset_tb.sv $(RTL_FILES) $(CHECK_MODELS)" \
	  --top netlist=$(CHECK_NETLIST) \
	  --run "netlist=$(CHECK_SIMULATE_NETLIST) --top reset_tb checks/reset_tb.sv $(CHECK_NETLIST) $(CHECK_MODELS)"

# Idle standard-cell power over full load, from the testbench's idle and workload runs
POWER_SPEF ?=
POWER_WINDOW_US ?= 60
POWER_IDLE_ACTIVITY ?=
POWER_FULL_ACTIVITY ?=
check-power:
	@echo "check-power: $(CHECK_NETLIST) on $(CHECK_DEF)"
	$(PYTHON) checks/power_check.py --netlist $(CHECK_NETLIST) --layout $(CHECK_DEF) \
	  $(addprefix --liberty ,$(CHECK_LIBERTY)) --work $(CHECK_WORK)/power \
	  --rtl-simulate "$(CHECK_SIMULATE) --top $(BENCH_TOP) --top power_window checks/power_window.sv $(RTL_FILES) \
	    $(CHECK_BENCH_FILES) $(CHECK_MODELS) {plusargs}" \
	  --netlist-simulate "$(CHECK_SIMULATE_NETLIST) --top $(BENCH_TOP) --top power_window checks/power_window.sv {netlist} \
	    $(CHECK_BENCH_FILES) $(CHECK_MODELS) {plusargs}" \
	  --timer "$(CHECK_TIMER) checks/power_check.tcl" --sdc $(FUNC_SDC) --spef "$(POWER_SPEF)" \
	  --period-ns $(CORE_PERIOD) --window-us $(POWER_WINDOW_US) \
	  $(if $(POWER_IDLE_ACTIVITY),--idle-activity $(POWER_IDLE_ACTIVITY)) \
	  $(if $(POWER_FULL_ACTIVITY),--full-activity $(POWER_FULL_ACTIVITY))

# DC current density of every grid segment and via, from the sign-off's current files
EM_DEF ?= $(CHECK_DEF)
EM_CURRENTS ?= VDD=build/signoff/$(TOP)/ir/VDD.current.csv VSS=build/signoff/$(TOP)/ir/VSS.current.csv
check-em:
	@echo "check-em: $(EM_CURRENTS) on $(EM_DEF)"
	$(PYTHON) checks/em_check.py --def $(EM_DEF) --tech-lef $(CHECK_CELL_VIEWS)/lef/sg13g2_tech.lef \
	  --cell-lef $(CHECK_CELL_VIEWS)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--macro-lef $(CHECK_SRAM_VIEWS)/lef/$(macro).lef) \
	  $(addprefix --current ,$(EM_CURRENTS))

# Hold buffer share of the standard-cell area; a database is read in the router's own session
HOLD_LAYOUT ?= $(CHECK_DEF)
check-hold-buffers:
	@echo "check-hold-buffers: $(HOLD_LAYOUT)"
	HOLD_LAYOUT=$(HOLD_LAYOUT) $(if $(filter %.odb,$(HOLD_LAYOUT)),$(LAYPNR) -exit -no_splash,$(CHECK_TIMER)) \
	  checks/hold_buffer_check.tcl

# Data paths that another domain's reset can upset, in the synthesized netlist
RESET_DOMAINS_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
RESET_SYNCHRONIZERS ?= *sync.stage1*
check-reset-domains:
	@echo "check-reset-domains: $(RESET_DOMAINS_NETLIST)"
	$(PYTHON) checks/reset_domains.py --netlist $(RESET_DOMAINS_NETLIST) $(addprefix --liberty ,$(CHECK_LIBERTY)) \
	  $(addprefix --synchronizer ,$(RESET_SYNCHRONIZERS))

# Every check, each run even when an earlier one fails
check-all:
	@failed=""; \
	for check in scan reset power em hold-buffers reset-domains; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-all: failed:$$failed"; exit 1; fi; echo "check-all: all passed"

# Bad inputs, each of which its check must fail
check-scan-bad:
	$(PYTHON) tests/cases/scan_cut_link.py $(CHECK_NETLIST) $(CHECK_WORK)/cases/scan_cut.v 7 $(CHECK_LIBERTY)
	tests/cases/expect_failure.sh $(CHECK_WORK)/cases/scan.log "chain 7 trace" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan CHECK_NETLIST=$(CHECK_WORK)/cases/scan_cut.v CHECK_WORK=$(CHECK_WORK)/cases

check-reset-bad:
	$(PYTHON) tests/cases/reset_unreset_flop.py $(CHECK_NETLIST) $(CHECK_WORK)/cases/reset_unreset.v $(CHECK_LIBERTY)
	tests/cases/expect_failure.sh $(CHECK_WORK)/cases/reset.log "netlist cmd_ready" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset CHECK_NETLIST=$(CHECK_WORK)/cases/reset_unreset.v CHECK_WORK=$(CHECK_WORK)/cases

check-power-bad:
	tests/cases/expect_failure.sh $(CHECK_WORK)/cases/power.log "idle share" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-power CHECK_WORK=$(CHECK_WORK)/cases \
	  POWER_IDLE_ACTIVITY=$(CHECK_WORK)/power/workload.saif POWER_FULL_ACTIVITY=$(CHECK_WORK)/power/workload.saif

check-em-bad:
	tests/cases/expect_failure.sh $(CHECK_WORK)/cases/em.log "VDD Metal1" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-em EM_DEF=tests/cases/em_grid.def \
	  EM_CURRENTS="VDD=tests/cases/em_grid_VDD_over.current.csv VSS=tests/cases/em_grid_VSS.current.csv"

check-hold-buffers-bad:
	tests/cases/expect_failure.sh $(CHECK_WORK)/cases/hold.log "hold buffer share" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-hold-buffers HOLD_LAYOUT=tests/cases/hold_buffers_over.def

check-reset-domains-bad:
	tests/cases/expect_failure.sh $(CHECK_WORK)/cases/reset_domains.log "link_rst_n into core_clk" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-domains \
	  RESET_DOMAINS_NETLIST=tests/cases/reset_domains_foreign.v

check-bad:
	@failed=""; \
	for check in scan reset power em hold-buffers reset-domains; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check-bad || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-bad: not caught:$$failed"; exit 1; fi; echo "check-bad: every bad input caught"

.PHONY: check-scan check-reset check-power check-em check-hold-buffers check-reset-domains check-all \
	check-scan-bad check-reset-bad check-power-bad check-em-bad check-hold-buffers-bad check-reset-domains-bad check-bad

# Swap DMA rate under saturating store traffic, at unit level: storing tiles, banks (2 = both), hold rule.
# DMA_ROOT takes the sources from a patched copy; with DMA_LIMIT set, a hold-rule case above it fails.
DMA_ROOT ?= .
DMA_LIMIT ?=
DMA_FILES = $(addprefix $(DMA_ROOT)/,rtl/masbaton_pkg.sv rtl/clock_gate.sv rtl/sram_1p_256x64.sv rtl/xbar_input_buffer.sv \
	rtl/hub_arbiter.sv) $(wildcard $(DMA_ROOT)/rtl/store_arbiter.sv) $(addprefix $(DMA_ROOT)/,rtl/xbar.sv \
	rtl/swap_residency.sv rtl/swap_dma.sv rtl/ctx_store.sv tests/dma/dma_saturation_tb.sv)
DMA_CASES := 0,2,0 1,2,0 2,0,0 2,2,0 3,2,0 3,0,0 3,1,0 1,2,1 2,2,1 2,0,1 3,2,1 3,0,1 3,1,1
DMA_WORK ?= $(CHECK_WORK)/dma
dma-saturation:
	@mkdir -p $(DMA_WORK)
	@failed=0; for case in $(DMA_CASES); do \
	  set -- $$(echo $$case | tr , ' '); \
	  log=$(DMA_WORK)/tiles$$1_bank$$2_hold$$3.log; \
	  $(CHECK_SIMULATE) --top dma_saturation_tb $(DMA_FILES) $(CHECK_MODELS) +tiles=$$1 +bank=$$2 +hold=$$3 \
	    > $$log 2>&1 || exit 1; \
	  cycles=$$(sed -n 's/.*, \([0-9.]*\) cycles per swap.*/\1/p' $$log); \
	  if [ -z "$$cycles" ]; then echo "tiles $$1, bank $$2, hold $$3: no rate in $$log"; exit 1; fi; \
	  verdict=""; \
	  if [ -n "$(DMA_LIMIT)" ] && [ $$3 = 1 ]; then \
	    if awk -v c=$$cycles -v l=$(DMA_LIMIT) 'BEGIN { exit !(c > l) }'; then verdict=" FAIL, above $(DMA_LIMIT)"; failed=1; \
	    else verdict=" pass, at most $(DMA_LIMIT)"; fi; \
	  fi; \
	  echo "tiles $$1, bank $$2, hold $$3: $$cycles cycles per swap$$verdict"; \
	done; exit $$failed

.PHONY: dma-saturation

# Swap DMA data, swap order, read credits and store bank grant waits against a reference model, at unit
# level, one line per run. The runs mix every swap kind, bursts of store traffic and core resets.
# Without rtl/store_arbiter.sv (release 1.0) each store bank is one round-robin over four initiators, and
# every grant is checked against 4 cycles. The release 1.0 checkout holds no check testbench, so you set
# DMA_CHECK_BENCH to a patched copy's to run it there.
DMA_CHECK_BENCH ?= $(DMA_ROOT)/tests/dma/dma_check_tb.sv
DMA_CHECK_FILES = $(filter-out %/dma_saturation_tb.sv,$(DMA_FILES)) $(DMA_ROOT)/rtl/sram_2p_256x32.sv $(DMA_CHECK_BENCH)
DMA_CHECK_WAITS = $(if $(wildcard $(DMA_ROOT)/rtl/store_arbiter.sv),,+tile_wait=4 +dma_wait=4)
DMA_CHECK_CYCLES ?= 40000
DMA_CHECK_RUNS := seed=1 seed=2,swap=90,traffic=70,burst=8 seed=3,swap=90,kinds=5,traffic=70,traffic_bank=0,burst=6 \
	seed=4,swap=90,kinds=4,traffic=90 seed=5,swap=60,traffic=90,burst=4,reset_every=400 \
	seed=6,swap=50,kinds=4d,traffic=30,reset_every=300 seed=7,swap=90,kinds=7,traffic=60,traffic_bank=1 \
	seed=8,swap=90,traffic=100
dma-check:
	@mkdir -p $(DMA_WORK)
	@test -f $(DMA_CHECK_BENCH) || { echo "dma-check: no testbench $(DMA_CHECK_BENCH)"; exit 1; }
	@echo "dma-check: sources in $(DMA_ROOT), $(if $(DMA_CHECK_WAITS),release 1.0 store arbiter with $(DMA_CHECK_WAITS),two-level store arbiter)"
	@failed=0; run=0; for settings in $(DMA_CHECK_RUNS); do \
	  run=$$((run + 1)); plusargs="+$$(echo $$settings | sed 's/,/ +/g')"; log=$(DMA_WORK)/check$$run.log; \
	  $(CHECK_SIMULATE) --top dma_check_tb $(DMA_CHECK_FILES) $(CHECK_MODELS) +cycles=$(DMA_CHECK_CYCLES) \
	    $(DMA_CHECK_WAITS) $$plusargs > $$log 2>&1; status=$$?; \
	  summary=$$(sed -n 's/^dma_check: PASS, //p' $$log); \
	  if [ $$status = 0 ] && [ -n "$$summary" ]; then echo "run $$run, $$plusargs: pass, $$summary"; \
	  else echo "run $$run, $$plusargs: FAIL, see $$log"; grep -m 3 -E "ERROR|FATAL|error:" $$log; failed=1; fi; \
	done; exit $$failed

.PHONY: dma-check

# Instruction fetch rule of one sequencer tile, at unit level, one line per case: results, cycle counts
# and instruction memory reads against the release 2.0 rule. FETCH_ROOT takes the tile's sources from a
# patched copy; on the release 1.1 copy (FETCH_ROOT=build/eco/src) only the read checks must fail.
FETCH_ROOT ?= $(R20_TREE)
FETCH_BENCH ?= tests/fetch/fetch_check_tb.sv
FETCH_WORK ?= build/fetch
FETCH_THREADS ?= 2
FETCH_LOG ?= $(FETCH_WORK)/$(subst /,-,$(FETCH_ROOT)).log
FETCH_FILES = $(addprefix $(FETCH_ROOT)/rtl/,masbaton_pkg.sv clock_gate.sv sram_1p_256x64.sv sram_2p_256x32.sv \
	seq_decoder.sv seq_alu.sv seq_regfile.sv seq_core.sv seq_fifo.sv seq_local_regs.sv seq_tile.sv) $(FETCH_BENCH)
fetch-check:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) r20-tree
	@mkdir -p $(FETCH_WORK)
	@for file in $(FETCH_FILES); do test -f $$file || { echo "fetch-check: missing $$file"; exit 1; }; done
	@echo "fetch-check: sources in $(FETCH_ROOT), log in $(FETCH_LOG)"
	@timeout 600 $(POPPY) sim --threads $(FETCH_THREADS) +define+FUNCTIONAL --top fetch_check_tb $(FETCH_FILES) \
	  $(CHECK_MODELS) > $(FETCH_LOG) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(FETCH_LOG); \
	echo "$$(grep -c '^PASS ' $(FETCH_LOG)) passed, $$(grep -c '^FAIL ' $(FETCH_LOG)) failed"; \
	if [ $$status != 0 ] || ! grep -q '^fetch_check: PASS' $(FETCH_LOG); then \
	  echo "fetch-check: FAIL, simulator exit $$status, see $(FETCH_LOG)"; exit 1; fi; \
	echo "fetch-check: PASS"

# The bench must fail on a copy of release 2.0 in which only a reset clears the held word. FETCH_MUTANT
# names the sed script for seq_core.sv, and FETCH_CAUGHT the case that must fail. The bench cannot catch
# tests/cases/fetch_hold_no_access_clear.sed, because the tile reaches its instruction memory over AHB only
# while halted, and the halt has cleared the held word before.
FETCH_MUTANT ?= tests/cases/fetch_hold_never_cleared.sed
FETCH_CAUGHT ?= write_held_word
FETCH_BAD_ROOT := build/fetch-bad/src
fetch-check-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) r20-tree
	rm -rf $(FETCH_BAD_ROOT) && mkdir -p $(FETCH_BAD_ROOT) && cp -r $(R20_TREE)/rtl $(FETCH_BAD_ROOT)/rtl
	sed -f $(FETCH_MUTANT) $(R20_TREE)/rtl/seq_core.sv > $(FETCH_BAD_ROOT)/rtl/seq_core.sv
	@if cmp -s $(R20_TREE)/rtl/seq_core.sv $(FETCH_BAD_ROOT)/rtl/seq_core.sv; then \
	  echo "fetch-check-bad: $(FETCH_MUTANT) changes nothing in seq_core.sv"; exit 1; fi
	tests/cases/expect_failure.sh $(FETCH_WORK)/bad.log "$(FETCH_CAUGHT)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fetch-check FETCH_ROOT=$(FETCH_BAD_ROOT)

.PHONY: fetch-check fetch-check-bad

# Swap residency table at unit level, behind its own clock gate, one line per case: every check's legal
# against the swap request rules, on directed and random requests with resets between checks.
# RESIDENCY_ROOT takes the sources from a patched copy, such as the release 1.1 copy in build/eco/src,
# whose table has no gate.
RESIDENCY_ROOT ?= $(R20_TREE)
RESIDENCY_BENCH ?= tests/dma/residency_check_tb.sv
RESIDENCY_WORK ?= build/residency
RESIDENCY_THREADS ?= 2
RESIDENCY_SEED ?= 1
RESIDENCY_TIMEOUT ?= 300
RESIDENCY_LOG ?= $(RESIDENCY_WORK)/$(subst /,-,$(RESIDENCY_ROOT)).log
RESIDENCY_FILES = $(addprefix $(RESIDENCY_ROOT)/rtl/,masbaton_pkg.sv clock_gate.sv swap_residency.sv) $(RESIDENCY_BENCH)
residency-check:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) r20-tree
	@mkdir -p $(RESIDENCY_WORK)
	@for file in $(RESIDENCY_FILES); do test -f $$file || { echo "residency-check: missing $$file"; exit 1; }; done
	@echo "residency-check: sources in $(RESIDENCY_ROOT), seed $(RESIDENCY_SEED), log in $(RESIDENCY_LOG)"
	@timeout $(RESIDENCY_TIMEOUT) $(POPPY) sim --threads $(RESIDENCY_THREADS) +define+FUNCTIONAL --top residency_check_tb \
	  $(RESIDENCY_FILES) $(CHECK_MODELS) +seed=$(RESIDENCY_SEED) > $(RESIDENCY_LOG) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(RESIDENCY_LOG); \
	echo "$$(grep -c '^PASS ' $(RESIDENCY_LOG)) passed, $$(grep -c '^FAIL ' $(RESIDENCY_LOG)) failed"; \
	if [ $$status = 124 ]; then echo "residency-check: FAIL, no end after $(RESIDENCY_TIMEOUT) s"; exit 1; fi; \
	if [ $$status != 0 ] || ! grep -q '^residency_check: PASS' $(RESIDENCY_LOG); then \
	  echo "residency-check: FAIL, simulator exit $$status, see $(RESIDENCY_LOG)"; exit 1; fi; \
	echo "residency-check: PASS"

# The bench must fail on a copy of release 2.0 whose resident bits load in every cycle that the gate
# opens, which differs from the design only in a refused check. RESIDENCY_CAUGHT names the case that
# must fail.
RESIDENCY_MUTANT ?= tests/cases/residency_apply_stuck.sed
RESIDENCY_CAUGHT ?= refused_save
RESIDENCY_BAD_ROOT := build/residency-bad/src
residency-check-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) r20-tree
	rm -rf $(RESIDENCY_BAD_ROOT) && mkdir -p $(RESIDENCY_BAD_ROOT) && cp -r $(R20_TREE)/rtl $(RESIDENCY_BAD_ROOT)/rtl
	sed -f $(RESIDENCY_MUTANT) $(R20_TREE)/rtl/swap_residency.sv > $(RESIDENCY_BAD_ROOT)/rtl/swap_residency.sv
	@if cmp -s $(R20_TREE)/rtl/swap_residency.sv $(RESIDENCY_BAD_ROOT)/rtl/swap_residency.sv; then \
	  echo "residency-check-bad: $(RESIDENCY_MUTANT) changes nothing in swap_residency.sv"; exit 1; fi
	tests/cases/expect_failure.sh $(RESIDENCY_WORK)/bad.log "$(RESIDENCY_CAUGHT)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) residency-check RESIDENCY_ROOT=$(RESIDENCY_BAD_ROOT)

.PHONY: residency-check residency-check-bad

# Frame rings across resets, one line per case. rx: a receive ring that a link reset flagged, at the
# block's ports with firmware in tile 0, once per FRAME_SEQUENCERS value. tx: the transmit path across
# a core reset. rx-core and rx-link: a receive ring across a core or a link reset, and tx-link: a
# transmit ring's counts across a link reset, each with the handshake flops crossing 2 ns behind the
# counts and with them. rx-stopped: a receive ring across a link reset while core_clk is stopped.
# All but rx run at unit level. FRAME_ROOT takes the sources from a patched copy, by default the
# release 1.1 copy; FRAME_BENCHES picks the benches.
FRAME_ROOT ?= $(ECO_TREE)
FRAME_BENCHES ?= rx tx rx-core rx-link rx-stopped tx-link
FRAME_SEQUENCERS ?= 2 3 4
FRAME_WORK ?= build/frame
FRAME_THREADS ?= 2
FRAME_TIMEOUT ?= 300
FRAME_LOG = $(FRAME_WORK)/$(subst /,-,$(FRAME_ROOT))
FRAME_RX_FILES = tb/ref_model.sv tb/ahb_master.sv tb/frame_lanes.sv tests/frame/rx_flush_check_tb.sv
FRAME_UNIT_FILES = $(addprefix $(FRAME_ROOT)/rtl/,masbaton_pkg.sv sync_2ff.sv reset_sync.sv clock_gate.sv \
	sram_2p_256x32.sv round_robin_arbiter.sv gray_publisher.sv gray_receiver.sv ring_handshake.sv)
FRAME_TX_FILES = $(FRAME_UNIT_FILES) $(FRAME_ROOT)/rtl/frame_tx.sv tests/frame/tx_reset_check_tb.sv
FRAME_RX_RESET_FILES = $(FRAME_UNIT_FILES) $(addprefix $(FRAME_ROOT)/rtl/,skid_buffer.sv frame_rx.sv) \
	tests/frame/rx_reset_check_tb.sv
FRAME_TX_FLUSH_FILES = $(FRAME_UNIT_FILES) $(FRAME_ROOT)/rtl/frame_tx.sv tests/frame/tx_flush_check_tb.sv
FRAME_RUNS = $(if $(filter rx,$(FRAME_BENCHES)),$(foreach sequencers,$(FRAME_SEQUENCERS),rx_flush_check:$(sequencers))) \
	$(if $(filter tx,$(FRAME_BENCHES)),tx_reset_check:-) \
	$(if $(filter rx-core,$(FRAME_BENCHES)),rx_reset_check:core) \
	$(if $(filter rx-link,$(FRAME_BENCHES)),rx_reset_check:link) \
	$(if $(filter rx-stopped,$(FRAME_BENCHES)),rx_reset_check:stopped) \
	$(if $(filter tx-link,$(FRAME_BENCHES)),tx_flush_check:-)
FRAME_TREE = $(if $(filter $(ECO_TREE),$(FRAME_ROOT)),eco-tree,$(if $(filter $(R20_TREE),$(FRAME_ROOT)),r20-tree))
frame-check:
	@$(if $(FRAME_TREE),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FRAME_TREE))
	@mkdir -p $(FRAME_WORK)
	@test -n "$(strip $(FRAME_RUNS))" || { echo "frame-check: no bench in FRAME_BENCHES=$(FRAME_BENCHES)"; exit 1; }
	@for file in $(FRAME_ROOT)/design.json $(FRAME_RX_FILES) $(FRAME_TX_FILES) $(FRAME_RX_RESET_FILES) \
	  $(FRAME_TX_FLUSH_FILES); do \
	  test -f $$file || { echo "frame-check: missing $$file"; exit 1; }; done
	@echo "frame-check: sources in $(FRAME_ROOT), logs in $(FRAME_WORK)"
	@design=$$($(PYTHON) -c 'import json; print(" ".join("$(FRAME_ROOT)/" + name for name in json.load(open("$(FRAME_ROOT)/design.json"))["files"]))') \
	  || { echo "frame-check: cannot read the file list of $(FRAME_ROOT)/design.json"; exit 1; }; \
	failed=0; passed_cases=0; failed_cases=0; \
	for run in $(FRAME_RUNS); do \
	  bench=$${run%%:*}; setting=$${run#*:}; parameter=""; plusargs=""; \
	  case $$bench in \
	    rx_flush_check) \
	      log=$(FRAME_LOG)-rx$$setting.log; files="$$design $(FRAME_RX_FILES)"; parameter="-G SEQUENCERS=$$setting"; \
	      echo "$$bench at $$setting sequencers, log in $$log";; \
	    rx_reset_check) \
	      log=$(FRAME_LOG)-rx-$$setting.log; files="$(FRAME_RX_RESET_FILES)"; plusargs="+reset=$$setting"; \
	      if [ $$setting = stopped ]; then what="a link reset under a stopped core_clk"; \
	      else what="a $$setting reset"; fi; \
	      echo "$$bench across $$what, log in $$log";; \
	    tx_flush_check) \
	      log=$(FRAME_LOG)-tx-link.log; files="$(FRAME_TX_FLUSH_FILES)"; \
	      echo "$$bench, log in $$log";; \
	    *) \
	      log=$(FRAME_LOG)-tx.log; files="$(FRAME_TX_FILES)"; \
	      echo "$$bench, log in $$log";; \
	  esac; \
	  timeout $(FRAME_TIMEOUT) $(POPPY) sim --threads $(FRAME_THREADS) +define+FUNCTIONAL $$parameter --top $${bench}_tb \
	    $$files $(CHECK_MODELS) $$plusargs > $$log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log; \
	  passed_cases=$$((passed_cases + $$(grep -c '^PASS ' $$log))); \
	  failed_cases=$$((failed_cases + $$(grep -c '^FAIL ' $$log))); \
	  if [ $$status = 124 ]; then echo "$$bench: FAIL, no end after $(FRAME_TIMEOUT) s"; failed=1; \
	  elif [ $$status != 0 ] || ! grep -q "^$$bench: PASS" $$log; then \
	    echo "$$bench: FAIL, simulator exit $$status, see $$log"; failed=1; \
	  else echo "$$bench: PASS"; fi; \
	done; \
	echo "$$passed_cases passed, $$failed_cases failed"; \
	if [ $$failed != 0 ]; then echo "frame-check: FAIL"; exit 1; fi; \
	echo "frame-check: PASS"

# Each bench must fail on the release 1.1 sources without the frame ring mend. FRAME_CAUGHT_RX,
# FRAME_CAUGHT_TX, FRAME_CAUGHT_RX_CORE, FRAME_CAUGHT_RX_LINK and FRAME_CAUGHT_TX_LINK name the case
# that must fail in each. There the aligned variants of rx-core, rx-link and tx-link fail as well,
# because that copy acts on a received count off its second stage and drops its usable flag on the third.
# The rule ends with frame-stopped-bad.
FRAME_MEND ?= eco/35-frame-ring-reset.patch
FRAME_CAUGHT_RX ?= flagged_empty
FRAME_CAUGHT_TX ?= skewed_idle_phy
FRAME_CAUGHT_RX_CORE ?= skewed_written_room
FRAME_CAUGHT_RX_LINK ?= skewed_received_counts
FRAME_CAUGHT_TX_LINK ?= skewed_returned_counts
FRAME_BAD_DIR := build/frame-bad
FRAME_BAD_PATCHES = $(filter-out $(FRAME_MEND),$(RELEASE_11_PATCHES))
frame-check-bad:
	@test $(words $(FRAME_BAD_PATCHES)) -lt $(words $(RELEASE_11_PATCHES)) \
	  || { echo "frame-check-bad: $(FRAME_MEND) is not a release 1.1 patch"; exit 1; }
	$(PYTHON) flow/eco_tree.py --tree $(FRAME_BAD_DIR)/src --design $(FRAME_BAD_DIR)/design.json $(FRAME_BAD_PATCHES)
	tests/cases/expect_failure.sh $(FRAME_WORK)/bad-rx.log "$(FRAME_CAUGHT_RX)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) frame-check FRAME_ROOT=$(FRAME_BAD_DIR)/src FRAME_BENCHES=rx
	tests/cases/expect_failure.sh $(FRAME_WORK)/bad-tx.log "$(FRAME_CAUGHT_TX)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) frame-check FRAME_ROOT=$(FRAME_BAD_DIR)/src FRAME_BENCHES=tx
	tests/cases/expect_failure.sh $(FRAME_WORK)/bad-rx-core.log "$(FRAME_CAUGHT_RX_CORE)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) frame-check FRAME_ROOT=$(FRAME_BAD_DIR)/src FRAME_BENCHES=rx-core
	tests/cases/expect_failure.sh $(FRAME_WORK)/bad-rx-link.log "$(FRAME_CAUGHT_RX_LINK)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) frame-check FRAME_ROOT=$(FRAME_BAD_DIR)/src FRAME_BENCHES=rx-link
	tests/cases/expect_failure.sh $(FRAME_WORK)/bad-tx-link.log "$(FRAME_CAUGHT_TX_LINK)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) frame-check FRAME_ROOT=$(FRAME_BAD_DIR)/src FRAME_BENCHES=tx-link
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) frame-stopped-bad

# The rx-stopped bench must fail on a copy of the release 1.1 sources whose link side counts the core
# side alive on its first edge out of reset, without waiting to see core_ready low. The core side then
# misses a link reset that falls while core_clk is stopped. FRAME_CAUGHT_STOPPED names the case that
# must fail.
FRAME_STOPPED_MUTANT ?= tests/cases/handshake_alive_stuck.sed
FRAME_CAUGHT_STOPPED ?= stopped_flushed_ring
FRAME_STOPPED_BAD_ROOT := build/frame-stopped-bad/src
frame-stopped-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-tree
	rm -rf $(FRAME_STOPPED_BAD_ROOT) && mkdir -p $(FRAME_STOPPED_BAD_ROOT) \
	  && cp -r $(ECO_TREE)/rtl $(ECO_TREE)/design.json $(FRAME_STOPPED_BAD_ROOT)/
	sed -f $(FRAME_STOPPED_MUTANT) $(ECO_TREE)/rtl/ring_handshake.sv > $(FRAME_STOPPED_BAD_ROOT)/rtl/ring_handshake.sv
	@if cmp -s $(ECO_TREE)/rtl/ring_handshake.sv $(FRAME_STOPPED_BAD_ROOT)/rtl/ring_handshake.sv; then \
	  echo "frame-stopped-bad: $(FRAME_STOPPED_MUTANT) changes nothing in ring_handshake.sv"; exit 1; fi
	tests/cases/expect_failure.sh $(FRAME_WORK)/bad-rx-stopped.log "$(FRAME_CAUGHT_STOPPED)" \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) frame-check FRAME_ROOT=$(FRAME_STOPPED_BAD_ROOT) \
	  FRAME_BENCHES=rx-stopped

.PHONY: frame-check frame-check-bad frame-stopped-bad

# tag_done at the block's ports: tests/tag/tag_event_check_tb.sv takes each tile through every outcome
# of a tag operation posted by a plain TAG_CMD store, with nothing else for the tag unit to do, and
# requires tag_done to be raised, to clear on a write of 1, to stay clear, and the result to be the
# operation's. TAG_EVENT_DESIGN picks the sources by their design description: the checkout's
# (release 1.0) by default, or $(ECO_DESIGN) or $(R20_DESIGN) for the patched copies. TAG_EVENT_LOOKUP
# puts another file in place of the description's tag_lookup.sv.
TAG_EVENT_DESIGN ?= $(DESIGN_JSON)
TAG_EVENT_BENCH ?= tests/tag/tag_event_check_tb.sv
TAG_EVENT_LOOKUP ?=
TAG_EVENT_WORK ?= build/tag-event
TAG_EVENT_THREADS ?= 2
TAG_EVENT_TIMEOUT ?= 300
TAG_EVENT_LOG ?= $(TAG_EVENT_WORK)/$(subst /,-,$(TAG_EVENT_DESIGN)).log
TAG_EVENT_TREE = $(if $(filter $(ECO_DESIGN),$(TAG_EVENT_DESIGN)),eco-tree,$(if $(filter $(R20_DESIGN),$(TAG_EVENT_DESIGN)),r20-tree))
tag-event-check:
	@$(if $(TAG_EVENT_TREE),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TAG_EVENT_TREE))
	@mkdir -p $(TAG_EVENT_WORK)
	@files=$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TAG_EVENT_DESIGN)) \
	  || { echo "tag-event-check: cannot read the file list of $(TAG_EVENT_DESIGN)"; exit 1; }; \
	if [ -n "$(TAG_EVENT_LOOKUP)" ]; then \
	  files=$$(for file in $$files; do case $$file in *rtl/tag_lookup.sv) echo $(TAG_EVENT_LOOKUP);; *) echo $$file;; esac; done); fi; \
	for file in $$files tb/ahb_master.sv $(TAG_EVENT_BENCH); do \
	  test -f $$file || { echo "tag-event-check: missing $$file"; exit 1; }; done; \
	echo "tag-event-check: sources of $(TAG_EVENT_DESIGN)$(if $(TAG_EVENT_LOOKUP), with $(TAG_EVENT_LOOKUP) for tag_lookup.sv), log in $(TAG_EVENT_LOG)"; \
	timeout $(TAG_EVENT_TIMEOUT) $(POPPY) sim --threads $(TAG_EVENT_THREADS) +define+FUNCTIONAL --top tag_event_check_tb \
	  $$files tb/ahb_master.sv $(TAG_EVENT_BENCH) $(CHECK_MODELS) > $(TAG_EVENT_LOG) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(TAG_EVENT_LOG); \
	echo "$$(grep -c '^PASS ' $(TAG_EVENT_LOG)) passed, $$(grep -c '^FAIL ' $(TAG_EVENT_LOG)) failed"; \
	if [ $$status = 124 ]; then echo "tag-event-check: FAIL, no end after $(TAG_EVENT_TIMEOUT) s"; exit 1; fi; \
	if [ $$status != 0 ] || ! grep -q '^tag_event_check: PASS' $(TAG_EVENT_LOG); then \
	  echo "tag-event-check: FAIL, simulator exit $$status, see $(TAG_EVENT_LOG)"; exit 1; fi; \
	echo "tag-event-check: PASS"

# The bench must fail on the sources of every release with a tag unit whose clock gate stays open for
# tag_done, or for a table access, only when both are up (TAG_EVENT_MUTANT, a sed script for
# tag_lookup.sv). TAG_EVENT_CAUGHT names the case that must fail.
TAG_EVENT_MUTANT ?= tests/cases/tag_gate_done_and_select.sed
TAG_EVENT_CAUGHT ?= probe_miss_tile0
TAG_EVENT_BAD_DIR := build/tag-event-bad
tag-event-check-bad:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-tree r20-tree
	@mkdir -p $(TAG_EVENT_BAD_DIR)
	@for design in $(DESIGN_JSON) $(ECO_DESIGN) $(R20_DESIGN); do \
	  name=$$(echo $$design | tr / -); bad=$(TAG_EVENT_BAD_DIR)/$$name-tag_lookup.sv; \
	  source=$$($(PYTHON) -c 'import json, sys; print(" ".join(name for name in json.load(open(sys.argv[1]))["files"] if name.endswith("rtl/tag_lookup.sv")))' $$design); \
	  test -f "$$source" || { echo "tag-event-check-bad: no single tag_lookup.sv in $$design"; exit 1; }; \
	  sed -f $(TAG_EVENT_MUTANT) $$source > $$bad; \
	  if cmp -s $$source $$bad; then echo "tag-event-check-bad: $(TAG_EVENT_MUTANT) changes nothing in $$source"; exit 1; fi; \
	  tests/cases/expect_failure.sh $(TAG_EVENT_BAD_DIR)/$$name.check.log "$(TAG_EVENT_CAUGHT)" \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) tag-event-check TAG_EVENT_DESIGN=$$design \
	    TAG_EVENT_LOOKUP=$$bad TAG_EVENT_WORK=$(TAG_EVENT_BAD_DIR) || exit 1; \
	done

.PHONY: tag-event-check tag-event-check-bad

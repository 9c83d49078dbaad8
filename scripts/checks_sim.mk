.PHONY: check-scan-shift scan-shift-voq_port scan-shift-crotone_voq scan-shift-case \
  check-reset-x reset-x-rtl reset-x-netlist reset-x-case

# SCAN SHIFT
SCAN_DIR := build/scan_shift
SCAN_TECH := build/tech/cells.mk
SCAN_PARTITION_NETLIST := build/voq_port/final/voq_port.v
SCAN_TOP_NETLIST := build/crotone_voq/final/crotone_voq.v
SCAN_PARTITION_REPORT := build/voq_port/place/log.txt
SCAN_TOP_REPORT := build/crotone_voq/place/log.txt
SCAN_PARTITION_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv
SCAN_TOP_MODELS := $(SCAN_PARTITION_MODELS) tb/models/fakeregfile_128x64.sv

# Chains on clk_link, as the shift constraints give them.
SCAN_PARTITION_LINK := 7
SCAN_TOP_LINK := 11,19,27,35

# The case bypasses one flop of partition chain 3 in a copy of the netlist.
SCAN_CASE_CHAIN := 3
SCAN_CASE_POSITION := 1000

check-scan-shift: scan-shift-case scan-shift-voq_port scan-shift-crotone_voq

# Copies the current netlists and reports, then models, traces, simulates and judges.
# Arguments: folder, partition netlist, top netlist (empty for the partition alone).
define scan_shift_steps
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp -p $(2) $(1)/in/voq_port.v
	@cp -p $(SCAN_PARTITION_REPORT) $(1)/in/voq_port.place.log
	$(if $(3),@cp -p $(3) $(1)/in/crotone_voq.v)
	$(if $(3),@cp -p $(SCAN_TOP_REPORT) $(1)/in/crotone_voq.place.log)
	@cd $(1)/in && sha256sum * >sha256.txt && sed 's/^/  /' sha256.txt
	@start=$$(date +%s); \
	python3 scripts/cell_models.py --tech $(SCAN_TECH) --netlist $(1)/in/*.v \
	  --extern $(SCAN_TOP_MODELS) -o $(1)/cells.v && \
	python3 scripts/scan_chains.py trace --netlist $(1)/in/voq_port.v --tech $(SCAN_TECH) \
	  --report $(1)/in/voq_port.place.log --extern $(SCAN_PARTITION_MODELS) \
	  --link-chains $(SCAN_PARTITION_LINK) -o $(1)/voq_port.json >$(1)/voq_port.trace.txt && \
	$(if $(3),python3 scripts/scan_chains.py trace --netlist $(1)/in/crotone_voq.v --tech $(SCAN_TECH) \
	  --report $(1)/in/crotone_voq.place.log --extern $(SCAN_TOP_MODELS) $(1)/in/voq_port.v \
	  --partition-table $(1)/voq_port.json --link-chains $(SCAN_TOP_LINK) \
	  -o $(1)/crotone_voq.json >$(1)/crotone_voq.trace.txt &&) \
	python3 scripts/scan_chains.py bench --table $(1)/$(if $(3),crotone_voq,voq_port).json \
	  --netlist $(1)/in/$(if $(3),crotone_voq,voq_port).v -o $(1) && \
	printf '%s\n' $(1)/cells.v $(SCAN_TOP_MODELS) $(1)/in/voq_port.v $(if $(3),$(1)/in/crotone_voq.v) \
	  tb/scan/scan_shift_tb.sv >$(1)/files.f || exit 1; \
	$(call sim_run,$(1)/files.f,$(1),scan_shift_tb) >$(1)/sim.log 2>&1; status=$$?; \
	echo "wall_s $$(( $$(date +%s) - start ))" >$(1)/time.txt; \
	python3 scripts/scan_chains.py judge --table $(1)/$(if $(3),crotone_voq,voq_port).json \
	  --log $(1)/sim.log --status $$status >$(1)/result.txt; echo $$? >$(1)/judged.txt
endef

scan-shift-voq_port: $(SCAN_TECH) $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_REPORT)
	$(call scan_shift_steps,$(SCAN_DIR)/voq_port,$(SCAN_PARTITION_NETLIST),)
	@cat $(SCAN_DIR)/voq_port/result.txt; exit $$(cat $(SCAN_DIR)/voq_port/judged.txt)

scan-shift-crotone_voq: $(SCAN_TECH) $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) \
  $(SCAN_PARTITION_REPORT) $(SCAN_TOP_REPORT)
	$(call scan_shift_steps,$(SCAN_DIR)/crotone_voq,$(SCAN_PARTITION_NETLIST),$(SCAN_TOP_NETLIST))
	@cat $(SCAN_DIR)/crotone_voq/result.txt; exit $$(cat $(SCAN_DIR)/crotone_voq/judged.txt)

# The case must fail on the broken chain, at a shift cycle, and on nothing else.
scan-shift-case: $(SCAN_TECH) $(SCAN_PARTITION_NETLIST) $(SCAN_PARTITION_REPORT)
	@rm -rf $(SCAN_DIR)/case.in && mkdir -p $(SCAN_DIR)/case.in
	python3 scripts/scan_chains.py break --netlist $(SCAN_PARTITION_NETLIST) --tech $(SCAN_TECH) \
	  --extern $(SCAN_PARTITION_MODELS) --chain $(SCAN_CASE_CHAIN) --position $(SCAN_CASE_POSITION) \
	  -o $(SCAN_DIR)/case.in/voq_port.v
	$(call scan_shift_steps,$(SCAN_DIR)/case,$(SCAN_DIR)/case.in/voq_port.v,)
	@cat $(SCAN_DIR)/case/result.txt; \
	if [ $$(cat $(SCAN_DIR)/case/judged.txt) -ne 0 ] \
	  && grep -q "FAIL chain $(SCAN_CASE_CHAIN): first mismatch at shift cycle" $(SCAN_DIR)/case/result.txt \
	  && ! grep -E 'FAIL chain [0-9]+:' $(SCAN_DIR)/case/result.txt | grep -vq "FAIL chain $(SCAN_CASE_CHAIN):"; then \
	  echo "scan-shift-case: fails on chain $(SCAN_CASE_CHAIN) alone, as it must"; \
	else \
	  echo "scan-shift-case: the broken chain $(SCAN_CASE_CHAIN) was not reported alone"; exit 1; \
	fi

# RESET CHECK
XCHECK_DIR := build/xcheck
XCHECK_BENCH := $(SCAN_TOP_MODELS) tb/xcheck/reset_x_tb.sv

# The case drops the reset of the dequeue stage valids in a copy of the RTL.
XCHECK_CASE_FILE := rtl/port/deq_path.sv
XCHECK_CASE_STATEMENT := valid <= '0;

check-reset-x: reset-x-case reset-x-rtl reset-x-netlist

# Arguments: folder, name, file list already in the folder.
define reset_x_steps
	@start=$$(date +%s); \
	$(call sim_run,$(1)/files.f,$(1),reset_x_tb) >$(1)/sim.log 2>&1; status=$$?; \
	echo "wall_s $$(( $$(date +%s) - start ))" >$(1)/time.txt; \
	python3 scripts/reset_x_check.py judge --name $(2) --log $(1)/sim.log --status $$status >$(1)/result.txt; \
	echo $$? >$(1)/judged.txt
endef

reset-x-rtl: designs/crotone_voq.json
	@rm -rf $(XCHECK_DIR)/rtl && mkdir -p $(XCHECK_DIR)/rtl
	python3 scripts/reset_x_check.py files --design designs/crotone_voq.json --extra $(XCHECK_BENCH) \
	  -o $(XCHECK_DIR)/rtl/files.f
	$(call reset_x_steps,$(XCHECK_DIR)/rtl,rtl)
	@cat $(XCHECK_DIR)/rtl/result.txt; exit $$(cat $(XCHECK_DIR)/rtl/judged.txt)

reset-x-netlist: $(SCAN_TECH) $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)
	@rm -rf $(XCHECK_DIR)/netlist && mkdir -p $(XCHECK_DIR)/netlist/in
	@cp $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) $(XCHECK_DIR)/netlist/in/
	@cd $(XCHECK_DIR)/netlist/in && sha256sum *.v >sha256.txt && sed 's/^/  /' sha256.txt
	python3 scripts/cell_models.py --tech $(SCAN_TECH) --netlist $(XCHECK_DIR)/netlist/in/*.v \
	  --extern $(SCAN_TOP_MODELS) -o $(XCHECK_DIR)/netlist/cells.v
	printf '%s\n' $(XCHECK_DIR)/netlist/cells.v $(XCHECK_DIR)/netlist/in/voq_port.v \
	  $(XCHECK_DIR)/netlist/in/crotone_voq.v $(XCHECK_BENCH) >$(XCHECK_DIR)/netlist/files.f
	$(call reset_x_steps,$(XCHECK_DIR)/netlist,netlist)
	@cat $(XCHECK_DIR)/netlist/result.txt; exit $$(cat $(XCHECK_DIR)/netlist/judged.txt)

# The case must fail with the dequeue valids unknown at the MAC ports.
reset-x-case: designs/crotone_voq.json $(XCHECK_CASE_FILE)
	@rm -rf $(XCHECK_DIR)/case && mkdir -p $(XCHECK_DIR)/case
	python3 scripts/reset_x_check.py remove --file $(XCHECK_CASE_FILE) --statement "$(XCHECK_CASE_STATEMENT)" \
	  -o $(XCHECK_DIR)/case/$(notdir $(XCHECK_CASE_FILE))
	python3 scripts/reset_x_check.py files --design designs/crotone_voq.json --extra $(XCHECK_BENCH) \
	  --replace $(XCHECK_CASE_FILE)=$(XCHECK_DIR)/case/$(notdir $(XCHECK_CASE_FILE)) -o $(XCHECK_DIR)/case/files.f
	$(call reset_x_steps,$(XCHECK_DIR)/case,case)
	@cat $(XCHECK_DIR)/case/result.txt; \
	if [ $$(cat $(XCHECK_DIR)/case/judged.txt) -ne 0 ] && grep -q 'FAIL mac\*_valid unknown' $(XCHECK_DIR)/case/result.txt; then \
	  echo "reset-x-case: fails on mac*_valid as it must"; \
	else \
	  echo "reset-x-case: no unknown mac*_valid reported"; exit 1; \
	fi

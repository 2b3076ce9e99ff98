CHECK_DIR = $(BUILD)/checks
CHECK_TIMEOUT ?= 600
CHECK_THREADS ?= 4
CHECK_SIM = timeout $(CHECK_TIMEOUT) $(SIM_RUN) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = $(wildcard tb/macros/*.v)

# scan shift through every chain, on the stitched netlist or with SCAN_STAGE=final the routed one
SCAN_STAGE ?= stitch
SCAN_NETLIST ?= $(if $(filter final,$(SCAN_STAGE)),$(FLOW_DIR)/final/$(DESIGN).v,$(FLOW_DIR)/5_stitch.v)
SCAN_BROKEN_CHAIN ?= 5

.PHONY: scan-check scan-check-fails xcheck xcheck-netlist xcheck-fails check-cells

# the kit ships RVT models only, so they are renamed to the flavors in the netlists, with the
# primitives kept in the first copy alone
check-cells:
	@mkdir -p $(CHECK_DIR)
	cat $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $(CHECK_DIR)/cells_L.v
	cat $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v \
	  | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $(CHECK_DIR)/cells_SL.v
	grep -q '^module ICGx1_ASAP7_75t_L' $(CHECK_DIR)/cells_L.v
	grep -q '^module SDFHx1_ASAP7_75t_SL' $(CHECK_DIR)/cells_SL.v

scan-check: check-cells
	test -s $(SCAN_NETLIST)
	python3 tests/scan/chains.py $(SCAN_NETLIST) $(CHECK_DIR)/scan_$(SCAN_STAGE).args
	$(CHECK_SIM) -nospecify $(CHECK_DIR)/cells_L.v $(CHECK_DIR)/cells_SL.v $(MACRO_MODELS) \
	  $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	  -f $(CHECK_DIR)/scan_$(SCAN_STAGE).args > $(CHECK_DIR)/scan_$(SCAN_STAGE).log 2>&1 \
	  || { tail -30 $(CHECK_DIR)/scan_$(SCAN_STAGE).log; exit 1; }
	tail -1 $(CHECK_DIR)/scan_$(SCAN_STAGE).log | grep '^SCAN PASS'

# one chain's head is tied low in a copy, which the chain trace and the shift must both reject
scan-check-fails: scan-check
	sed 's/(scan_in\[$(SCAN_BROKEN_CHAIN)\])/(1'"'"'b0)/' $(SCAN_NETLIST) > $(CHECK_DIR)/scan_broken.v
	test "$$(diff $(SCAN_NETLIST) $(CHECK_DIR)/scan_broken.v | grep -c '^>')" = 1
	! python3 tests/scan/chains.py $(CHECK_DIR)/scan_broken.v $(CHECK_DIR)/scan_broken.args \
	  2> $(CHECK_DIR)/scan_broken_trace.log
	grep 'chain $(SCAN_BROKEN_CHAIN) is broken' $(CHECK_DIR)/scan_broken_trace.log
	! $(CHECK_SIM) -nospecify $(CHECK_DIR)/cells_L.v $(CHECK_DIR)/cells_SL.v $(MACRO_MODELS) \
	  $(CHECK_DIR)/scan_broken.v tests/scan/scan_shift_tb.sv --top scan_shift_tb \
	  -f $(CHECK_DIR)/scan_$(SCAN_STAGE).args > $(CHECK_DIR)/scan_broken.log 2>&1
	grep -q '^SCAN FAIL' $(CHECK_DIR)/scan_broken.log
	grep -q '^chain $(SCAN_BROKEN_CHAIN) cycle' $(CHECK_DIR)/scan_broken.log
	! grep -v '^chain $(SCAN_BROKEN_CHAIN) \|^SCAN FAIL\|^FATAL\|^ *Time:\|^chain [0-9]*: ' $(CHECK_DIR)/scan_broken.log
	@echo "scan-check-fails: the tied head of chain $(SCAN_BROKEN_CHAIN) was found"

# control outputs after reset, from an unknown start
XCHECK_RTL ?= $(sort $(wildcard rtl/*.v))

xcheck: check-cells
	$(CHECK_SIM) $(CHECK_DIR)/cells_L.v $(MACRO_MODELS) $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv \
	  --top xcheck_tb > $(CHECK_DIR)/xcheck.log 2>&1 || { tail -30 $(CHECK_DIR)/xcheck.log; exit 1; }
	tail -1 $(CHECK_DIR)/xcheck.log | grep '^XCHECK PASS'

# the same on the routed netlist, with the kit's cell models and their timing checks
XCHECK_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN).v

xcheck-netlist: check-cells
	test -s $(XCHECK_NETLIST)
	$(CHECK_SIM) $(CHECK_DIR)/cells_L.v $(CHECK_DIR)/cells_SL.v $(MACRO_MODELS) $(XCHECK_NETLIST) \
	  tests/xcheck/xcheck_tb.sv --top xcheck_tb > $(CHECK_DIR)/xcheck_netlist.log 2>&1 \
	  || { tail -30 $(CHECK_DIR)/xcheck_netlist.log; exit 1; }
	tail -1 $(CHECK_DIR)/xcheck_netlist.log | grep '^XCHECK PASS'

# evt_valid loses its reset in a copy of the RTL
xcheck-fails: check-cells
	rm -rf $(CHECK_DIR)/xcheck_rtl
	mkdir -p $(CHECK_DIR)/xcheck_rtl
	cp $(XCHECK_RTL) $(CHECK_DIR)/xcheck_rtl/
	sed -i "s/evt_valid <= 1'b0;/evt_valid <= evt_valid;/" $(CHECK_DIR)/xcheck_rtl/rxe_event.v
	test "$$(diff rtl/rxe_event.v $(CHECK_DIR)/xcheck_rtl/rxe_event.v | grep -c '^>')" = 1
	! $(CHECK_SIM) $(CHECK_DIR)/cells_L.v $(MACRO_MODELS) $(CHECK_DIR)/xcheck_rtl/*.v \
	  tests/xcheck/xcheck_tb.sv --top xcheck_tb > $(CHECK_DIR)/xcheck_broken.log 2>&1
	grep -q '^XCHECK FAIL' $(CHECK_DIR)/xcheck_broken.log
	grep '^evt_valid unknown in' $(CHECK_DIR)/xcheck_broken.log
	@echo "xcheck-fails: the unreset evt_valid was found"

# macro reads and writes of the power workload, counted from the enables
ACCESS_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ACCESS_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ACCESS_SIM = $(CHECK_SIM) --timescale 1ns/1ps $(CHECK_DIR)/cells_L.v $(MACRO_MODELS) $(ACCESS_RTL) $(ACCESS_BENCH) \
  --top chandalar_rxe_tb --top access_count +test=workload

.PHONY: access-counts access-counts-fails access-counts-mutant register-holds

access-counts: check-cells
	$(ACCESS_SIM) tests/power/access_count.sv > $(CHECK_DIR)/access_counts.log 2>&1 \
	  || { tail -30 $(CHECK_DIR)/access_counts.log; exit 1; }
	grep -q '^BENCH PASS' $(CHECK_DIR)/access_counts.log
	! grep '^ACCESS FAIL' $(CHECK_DIR)/access_counts.log
	grep -q '^access total cycles=[1-9]' $(CHECK_DIR)/access_counts.log
	grep '^access ' $(CHECK_DIR)/access_counts.log > $(CHECK_DIR)/access_counts.txt
	test "$$(grep -c '^access chandalar_rxe_tb\.' $(CHECK_DIR)/access_counts.txt)" = 10
	cat $(CHECK_DIR)/access_counts.txt

# the second window memory is watched under a name that does not exist, in a copy
access-counts-fails: check-cells
	sed 's/g_window\[1\]\.u_window/g_window[2].u_window/' tests/power/access_count.sv \
	  > $(CHECK_DIR)/access_count_broken.sv
	test "$$(diff tests/power/access_count.sv $(CHECK_DIR)/access_count_broken.sv | grep -c '^>')" = 1
	! $(ACCESS_SIM) $(CHECK_DIR)/access_count_broken.sv > $(CHECK_DIR)/access_counts_broken.log 2>&1
	grep -m1 'access_count_broken.sv:[0-9]*: error: g_window has no element' $(CHECK_DIR)/access_counts_broken.log
	! grep -q '^access total' $(CHECK_DIR)/access_counts_broken.log
	@echo "access-counts-fails: the missing window memory was found"

# a memory gate's enable held high changes only power: the bench still passes on it, and the
# access monitor must fail
ACCESS_MUTANT_DIR = $(CHECK_DIR)/access_mutant
access-counts-mutant: check-cells
	rm -rf $(ACCESS_MUTANT_DIR) && mkdir -p $(ACCESS_MUTANT_DIR)
	sed 's/\.enable      (chip_enable),/.enable      (1'"'"'b1),/' rtl/rxe_sram_1rw.v > $(ACCESS_MUTANT_DIR)/rxe_sram_1rw.v
	test "$$(diff rtl/rxe_sram_1rw.v $(ACCESS_MUTANT_DIR)/rxe_sram_1rw.v | grep -c '^>')" = 1
	! $(CHECK_SIM) --timescale 1ns/1ps $(CHECK_DIR)/cells_L.v $(MACRO_MODELS) \
	  $(patsubst rtl/rxe_sram_1rw.v,$(ACCESS_MUTANT_DIR)/rxe_sram_1rw.v,$(ACCESS_RTL)) $(ACCESS_BENCH) \
	  --top chandalar_rxe_tb --top access_count +test=workload tests/power/access_count.sv \
	  > $(ACCESS_MUTANT_DIR)/access_counts.log 2>&1 || grep -q '^ACCESS FAIL' $(ACCESS_MUTANT_DIR)/access_counts.log
	grep -q '^BENCH PASS' $(ACCESS_MUTANT_DIR)/access_counts.log
	grep '^ACCESS FAIL' $(ACCESS_MUTANT_DIR)/access_counts.log | head -3
	@echo "access-counts-mutant: the bench passed on the held enable, and the access monitor failed"

# whole-word holds of the largest register groups in the workload, against their gates' enables
register-holds: check-cells
	$(CHECK_SIM) --timescale 1ns/1ps $(CHECK_DIR)/cells_L.v $(MACRO_MODELS) $(ACCESS_RTL) $(ACCESS_BENCH) \
	  --top chandalar_rxe_tb --top register_hold +test=workload tests/power/register_hold.sv \
	  > $(CHECK_DIR)/register_holds.log 2>&1 || { tail -30 $(CHECK_DIR)/register_holds.log; exit 1; }
	grep -q '^BENCH PASS' $(CHECK_DIR)/register_holds.log
	! grep '^HOLD FAIL' $(CHECK_DIR)/register_holds.log
	test "$$(grep -c '^hold chandalar_rxe_tb\..* cycles=[1-9]' $(CHECK_DIR)/register_holds.log)" = 8
	grep '^hold ' $(CHECK_DIR)/register_holds.log | tee $(CHECK_DIR)/register_holds.txt

# Flat timing, clock insertion, SLVT share, utilization and channels

CHECK_THREADS ?= 4
CHECKS_OUT := build/checks

# Views from the full sign-off runs of each level (layout/final.v and
# parasitics/CORNER.spef under each run's folder)
FLAT_TOP ?= build/signoff/zrwa_top-$(REVISION)
FLAT_BANK ?= build/signoff/zrwa_bank
FLAT_MERGE ?= build/signoff/zrwa_merge-$(REVISION)

# Databases for the shares and channels, and the placed ones at which the
# starting utilization is measured
SHARES_TOP ?= build/zrwa_top-$(REVISION)/final/final.odb
SHARES_BANK ?= build/zrwa_bank/final/final.odb
SHARES_MERGE ?= build/zrwa_merge-$(REVISION)/final/final.odb
START_BANK ?= build/zrwa_bank/place/place.odb
START_MERGE ?= build/zrwa_merge-$(REVISION)/place/place.odb

flat_env = TOP_VIEWS=$(FLAT_TOP) BANK_VIEWS=$(FLAT_BANK) MERGE_VIEWS=$(FLAT_MERGE)
shares_args = --revision $(REVISION) --top $(SHARES_TOP) --bank $(SHARES_BANK) --merge $(SHARES_MERGE) \
  --bank-start $(START_BANK) --merge-start $(START_MERGE)

# Sessions side by side, one log each; a session's PASS and FAIL lines are
# printed once all have ended
define sessions
status=0; pids=""; \
for session in $(2); do \
  mode=$${session%_*}; corner=$${session#*_}; mkdir -p $(1)/$$session; \
  MODE=$$mode CORNER=$$corner SDC=constraints/zrwa_top.$$mode.sdc REPORTS=$(1)/$$session $(3) sta -no_splash -exit $(4) > $(1)/$$session.log 2>&1 & \
  pids="$$pids $$!"; \
done; \
for pid in $$pids; do wait $$pid || status=1; done; \
for session in $(2); do \
  echo "== $$session"; grep -E '^(PASS|FAIL|Error)|^  ' $(1)/$$session.log || echo "FAIL $$session: no result"; \
done; \
exit $$status
endef

.PHONY: checks check-flat-timing check-clock-tree check-shares
# One after the other, each with its CHECK_THREADS, and all of them even when
# one fails
checks:
	$(MAKE) -j1 -k check-flat-timing check-clock-tree check-shares

check-flat-timing:
	$(call sessions,$(CHECKS_OUT)/flat,func_ss func_ff shift_ss shift_ff,THREADS=1 $(flat_env),flow/checks/flat_timing.tcl)

check-clock-tree:
	$(call sessions,$(CHECKS_OUT)/clock,func_ss func_ff,THREADS=2 INSERTION_LIMIT_PS=600 SKEW_LIMIT_PS=100 \
	  $(flat_env),flow/checks/clock_tree.tcl)

check-shares:
	openroad -python -exit flow/checks/shares.py $(shares_args) 2>&1 | grep -E '^(PASS|FAIL|  |[0-9]+ failed)|Error'; \
	  exit $${PIPESTATUS[0]}

# Netlists and estimated parasitics of an earlier stage, laid out like the
# sign-off runs' folders, so that the flat checks can run before routing:
# make check-flat-timing FLAT_TOP=build/checks/estimated/place/zrwa_top-a ...
# The databases are read as they stand. They are no prerequisites, because
# make would otherwise rebuild the flow's stages behind them.
ESTIMATE_STAGE ?= place
.PHONY: estimated-views
estimated-views:
	for design in zrwa_bank zrwa_merge-$(REVISION) zrwa_top-$(REVISION); do \
	  database=build/$$design/$(ESTIMATE_STAGE)/$(ESTIMATE_STAGE).odb; \
	  out=$(CHECKS_OUT)/estimated/$(ESTIMATE_STAGE)/$$design; \
	  [ -f $$database ] || { echo "FAIL read $$database: missing"; exit 1; }; \
	  blocks=""; [ $${design%-*} = zrwa_top ] && blocks="$(call blocks_of,zrwa_top-$(REVISION))"; \
	  mkdir -p $$out; \
	  THREADS=$(CHECK_THREADS) BLOCKS="$$blocks" CORNERS=ss SPEF_CORNERS="ss ff" DB=$$database OUT=$$out \
	    openroad -no_splash -exit -log $$out/views.log flow/checks/estimated_views.tcl > /dev/null || exit 1; \
	done

# Each check on planted faults, which it must report by the named item:
# uncertainty beyond the cycle for the flat timing, a partition without
# parasitics, the top's signoff record without its reference pins, limits of 1 ps for the clock tree, and doctored copies of the
# databases for the shares
FAULTS := $(CHECKS_OUT)/faults
TOP_FUNC_SDC := constraints/zrwa_top.func.sdc
.PHONY: check-checks-faults flat-timing-faults clock-tree-faults shares-faults
check-checks-faults: flat-timing-faults clock-tree-faults shares-faults

flat-timing-faults:
	mkdir -p $(FAULTS)
	@echo "== flat timing, uncertainty beyond the cycle"
	if MODE=func CORNER=ss REPORTS=$(FAULTS)/flat THREADS=$(CHECK_THREADS) $(flat_env) \
	    SDC=tests/cases/checks_uncertainty.sdc sta -no_splash -exit flow/checks/flat_timing.tcl \
	    > $(FAULTS)/flat.log 2>&1; then echo "flat_timing passed with the fault"; exit 1; fi
	for line in 'FAIL setup func ss' 'FAIL hold func ss' 'FAIL setup across partitions func ss' \
	    'FAIL hold across partitions func ss'; do \
	  grep -q "^$$line:" $(FAULTS)/flat.log || { echo "not caught: $$line"; exit 1; }; done
	grep '^FAIL' $(FAULTS)/flat.log
	@echo "== flat timing, merge without parasitics"
	rm -rf $(FAULTS)/merge && mkdir -p $(FAULTS)/merge/layout $(FAULTS)/merge/parasitics
	cp $(FLAT_MERGE)/layout/final.v $(FAULTS)/merge/layout/
	if MODE=func CORNER=ss REPORTS=$(FAULTS)/flat_spef THREADS=$(CHECK_THREADS) $(flat_env) SDC=$(TOP_FUNC_SDC) \
	    MERGE_VIEWS=$(FAULTS)/merge sta -no_splash -exit flow/checks/flat_timing.tcl \
	    > $(FAULTS)/flat_spef.log 2>&1; then echo "flat_timing passed with the fault"; exit 1; fi
	grep '^FAIL read .*parasitics' $(FAULTS)/flat_spef.log
	@echo "== flat timing, the top's signoff record without its reference pins"
	rm -rf $(FAULTS)/top && mkdir -p $(FAULTS)/top/timing/func/SS
	ln -s $(abspath $(FLAT_TOP))/layout $(abspath $(FLAT_TOP))/parasitics $(FAULTS)/top/
	grep -v -e '-reference_pin' $(FLAT_TOP)/timing/func/SS/sta.tsv > $(FAULTS)/top/timing/func/SS/sta.tsv
	if MODE=func CORNER=ss REPORTS=$(FAULTS)/flat_reference THREADS=$(CHECK_THREADS) $(flat_env) SDC=$(TOP_FUNC_SDC) \
	    TOP_VIEWS=$(FAULTS)/top sta -no_splash -exit flow/checks/flat_timing.tcl \
	    > $(FAULTS)/flat_reference.log 2>&1; then echo "flat_timing passed with the fault"; exit 1; fi
	grep '^FAIL port budget reference core_clk' $(FAULTS)/flat_reference.log

clock-tree-faults:
	mkdir -p $(FAULTS)
	@echo "== clock tree, limits of 1 ps"
	if MODE=func CORNER=ss REPORTS=$(FAULTS)/clock THREADS=$(CHECK_THREADS) INSERTION_LIMIT_PS=1 SKEW_LIMIT_PS=1 \
	    $(flat_env) SDC=$(TOP_FUNC_SDC) sta -no_splash -exit flow/checks/clock_tree.tcl > $(FAULTS)/clock.log 2>&1; then \
	  echo "clock_tree passed with the fault"; exit 1; fi
	for line in 'FAIL insertion core_clk ss' 'FAIL insertion axi_clk ss' 'FAIL skew core_clk ss'; do \
	  grep -q "^$$line:" $(FAULTS)/clock.log || { echo "not caught: $$line"; exit 1; }; done
	grep '^FAIL' $(FAULTS)/clock.log

shares-faults:
	mkdir -p $(FAULTS)
	@echo "== shares, doctored databases"
	openroad -python -exit tests/cases/checks_plant.py $(SHARES_BANK) $(SHARES_TOP) $(START_MERGE) $(FAULTS) \
	  > $(FAULTS)/plant.log 2>&1 || { cat $(FAULTS)/plant.log; exit 1; }
	grep '^fault' $(FAULTS)/plant.log
	if openroad -python -exit flow/checks/shares.py $(shares_args) --bank $(FAULTS)/bank.odb \
	    --top $(FAULTS)/top.odb --merge-start $(FAULTS)/merge_start.odb > $(FAULTS)/shares.log 2>&1; then \
	  echo "shares passed with the faults"; exit 1; fi
	for line in 'FAIL SLVT zrwa_bank' 'FAIL SLVT chip' 'FAIL utilization zrwa_merge-$(REVISION)' \
	    'FAIL channel u_bank_0 to u_bank_1'; do \
	  grep -q "^$$line:" $(FAULTS)/shares.log || { echo "not caught: $$line"; exit 1; }; done
	grep '^FAIL' $(FAULTS)/shares.log

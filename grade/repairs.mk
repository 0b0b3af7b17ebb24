# ============================================================================
# repairs.mk    Error hand-back, doorbell reset, port rate and recheck event_id tests
# ============================================================================

include tools/repairs.mk

# make repair-tests SRC=folder runs every run below on the sources under
# SRC (its rtl/ and tb/) at both target counts and both core periods, and
# fails if any run fails. The release 1.0 testbench has no attribute, so
# the runs of REPAIR_ATTR_RUNS are left out where SRC's testbench does not
# drive axi_awprot, and the summary says so.
REPAIR_RUNS      ?= +test=hand_back,+seed=21 +test=doorbell_reset,+seed=23 +test=rate_target,+seed=24 \
                    +test=rate_target_toggle,+seed=25 +test=rate_group,+seed=26 +test=recheck_ids,+seed=27
REPAIR_ATTR_RUNS ?= +test=hand_back_attr,+seed=22
REPAIR_TARGETS   ?= 12 24
REPAIR_PERIODS   ?= 1.17647 1.0
REPAIR_OUT       ?= build/repairs
REPAIR_JOBS      ?= 2
REPAIR_TIMEOUT   ?= 600

.PHONY: repair-tests

# ============================================================================
# Sources at each target count
# ============================================================================

# Each target count gets its own copy of SRC, with TARGETS set in the
# package, and its own file list in the order of design.json
define REPAIR_COPY
mkdir -p $(REPAIR_OUT)/nt$(1) && cp -r $(SRC)/rtl $(SRC)/tb $(REPAIR_OUT)/nt$(1)/ && \
sed -i -E 's/(localparam int TARGETS *= *)[0-9]+;/\1$(1);/' $(REPAIR_OUT)/nt$(1)/rtl/iag_pkg.sv && \
grep -q -E 'localparam int TARGETS *= *$(1);' $(REPAIR_OUT)/nt$(1)/rtl/iag_pkg.sv && \
python3 -c 'import json, glob, sys; d = json.load(open("design.json")); b = d["bench"]; top = sys.argv[1]; \
  print("\n".join(["-I " + top + "/tb", "--timescale 1ns/1ps"] + [top + "/" + f for f in d["files"]] + \
    sorted(glob.glob(top + "/rtl/models/*.sv")) + [top + "/" + f for f in b["files"]]))' \
  $(REPAIR_OUT)/nt$(1) > $(REPAIR_OUT)/nt$(1)/files.f && \
printf '%s\n' $(KIT_MODELS) >> $(REPAIR_OUT)/nt$(1)/files.f && \
$(call REPAIR_BUILD,$(REPAIR_OUT)/nt$(1))
endef

# ============================================================================
# Runs
# ============================================================================

# Each job is one target count, one period and one run, REPAIR_JOBS at a
# time, each with its wall time in the summary. A run passes with a BENCH
# PASS line and no BENCH FAIL line, since a Verilator build prints its own
# lines after the bench's last.
repair-tests:
	@test -n '$(SRC)' -a -d '$(SRC)/rtl' -a -d '$(SRC)/tb' || { echo "repair-tests: SRC must name a folder with rtl/ and tb/"; exit 1; }
	rm -rf $(REPAIR_OUT) && mkdir -p $(REPAIR_OUT)
	$(foreach targets,$(REPAIR_TARGETS),$(call REPAIR_COPY,$(targets)) && ) true
	runs='$(REPAIR_RUNS)'; \
	if grep -q s_awprot $(SRC)/tb/iag_tb.sv; then runs="$$runs $(REPAIR_ATTR_RUNS)"; \
	else echo "$(REPAIR_ATTR_RUNS): not run, the testbench under $(SRC) has no attribute"; fi; \
	for targets in $(REPAIR_TARGETS); do for period in $(REPAIR_PERIODS); do for run in $$runs; do \
	  echo "$$targets $$period $$run"; done; done; done > $(REPAIR_OUT)/jobs.txt
	xargs -P $(REPAIR_JOBS) -L 1 bash -c \
	  'folder=$(REPAIR_OUT)/nt$$0; log=$$folder/p$$1.$$2.log; start=$$(date +%s%N); \
	   timeout $(REPAIR_TIMEOUT) $(call REPAIR_SIM_RUN,$$folder,$$(echo $$2 | tr , " "),$$1) > $$log 2>&1; \
	   tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	   echo "N_TARGET $$0, $$1 ns, $$2: $$(grep '^BENCH' $$log | tail -1) ($$((tenths / 10)).$$((tenths % 10)) s)"' \
	  < $(REPAIR_OUT)/jobs.txt | tee $(REPAIR_OUT)/summary.txt
	status=0; \
	while read targets period run; do \
	  log=$(REPAIR_OUT)/nt$$targets/p$$period.$$run.log; \
	  if ! grep -q '^BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
	    echo "N_TARGET $$targets, $$period ns, $$run: failed, $$log"; status=1; fi; \
	done < $(REPAIR_OUT)/jobs.txt; \
	exit $$status

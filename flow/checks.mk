# the project's own sign-off scripts, on what signoff leaves in its run folders
# The same shell as the Makefile's, so that a failure survives the tee.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CHECKS := build/checks
CHECK_PARTITION := beam_partition
CHECK_TOP := beamspace_combiner
PARTITION_SIGNOFF ?= build/signoff/$(CHECK_PARTITION)
TOP_SIGNOFF ?= build/signoff/$(CHECK_TOP)
CHECK_KIT ?= build/kit/asap7
PARTITION_ODB ?= build/$(CHECK_PARTITION)/13_final.odb
TOP_ODB ?= build/$(CHECK_TOP)/6_final.odb
PARTITION_CHAINS ?= build/$(CHECK_PARTITION)/reports/scan_chains.tsv
TOP_CHAINS ?= build/$(CHECK_TOP)/reports/scan_chains.tsv
STOPPED_REGISTERS ?= flow/checks/stopped_registers.tsv
PARTITION_LEF ?= build/$(CHECK_PARTITION)/abstract/$(CHECK_PARTITION).lef build/$(CHECK_TOP)/partition/$(CHECK_PARTITION).lef \
  build/$(CHECK_TOP)/views/$(CHECK_TOP).lef

.PHONY: check-all check-flat check-slvt check-utilization check-scan check-withdrawn check-ir \
  check-flat-estimate check-selftest check-pin-access

check-all: check-flat check-slvt check-utilization check-scan check-withdrawn check-ir check-pin-access

# flat setup and hold of both levels, clock insertion delay and skew
check-flat:
	mkdir -p $(CHECKS)
	python3 flow/checks/flat_timing.py --top $(CHECK_TOP) \
	  --top-netlist $(TOP_SIGNOFF)/layout/final.v \
	  --top-spef $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP_SIGNOFF)/parasitics/FF.spef \
	  --partition-netlist $(PARTITION_SIGNOFF)/layout/final.v \
	  --partition-spef $(PARTITION_SIGNOFF)/parasitics/SS.spef $(PARTITION_SIGNOFF)/parasitics/FF.spef \
	  --sdc-pattern 'flow/sdc/$(CHECK_TOP).{mode}.sdc' --kit $(CHECK_KIT) --stopped $(STOPPED_REGISTERS) \
	  --out $(CHECKS)/flat | tee $(CHECKS)/flat.txt

# Before routing: placed databases, wires estimated from placement and ideal clocks.
# The top joins in when its placed database exists.
PLACED_TOP := $(wildcard build/$(CHECK_TOP)/7_detail_place.odb)

check-flat-estimate:
	mkdir -p $(CHECKS)
	DATABASE=build/$(CHECK_PARTITION)/7_detail_place.odb CHECK_OUT=$(CHECKS)/placed/$(CHECK_PARTITION) KIT=$(CHECK_KIT) \
	  openroad -no_splash -exit flow/checks/placed_netlist.tcl > $(CHECKS)/placed_$(CHECK_PARTITION).log 2>&1 \
	  || { tail -5 $(CHECKS)/placed_$(CHECK_PARTITION).log; exit 1; }
	$(if $(PLACED_TOP),DATABASE=$(PLACED_TOP) CHECK_OUT=$(CHECKS)/placed/$(CHECK_TOP) KIT=$(CHECK_KIT) \
	  openroad -no_splash -exit flow/checks/placed_netlist.tcl > $(CHECKS)/placed_$(CHECK_TOP).log 2>&1 \
	  || { tail -5 $(CHECKS)/placed_$(CHECK_TOP).log; exit 1; })
	python3 flow/checks/flat_timing.py --ideal-clocks \
	  $(if $(PLACED_TOP),--top $(CHECK_TOP) --top-netlist $(CHECKS)/placed/$(CHECK_TOP)/final.v \
	    --top-spef $(CHECKS)/placed/$(CHECK_TOP)/SS.spef $(CHECKS)/placed/$(CHECK_TOP)/FF.spef \
	    --sdc-pattern 'flow/sdc/$(CHECK_TOP).{mode}.sdc',--sdc-pattern 'flow/sdc/$(CHECK_PARTITION).{mode}.sdc') \
	  --partition-netlist $(CHECKS)/placed/$(CHECK_PARTITION)/final.v \
	  --partition-spef $(CHECKS)/placed/$(CHECK_PARTITION)/SS.spef $(CHECKS)/placed/$(CHECK_PARTITION)/FF.spef \
	  --kit $(CHECK_KIT) --stopped $(STOPPED_REGISTERS) --out $(CHECKS)/flat_estimate | tee $(CHECKS)/flat_estimate.txt

# SLVT share of each level
check-slvt:
	mkdir -p $(CHECKS)
	python3 flow/checks/slvt_share.py --level $(CHECK_PARTITION) $(PARTITION_SIGNOFF)/layout/final.v \
	  --level $(CHECK_TOP) $(TOP_SIGNOFF)/layout/final.v | tee $(CHECKS)/slvt.txt

# partition utilization and floorplan (the flow's own target check), top outline and channels
check-utilization:
	mkdir -p $(CHECKS)
	{ status=0; \
	  python3 flow/check_targets.py $(CHECK_PARTITION) --database $(PARTITION_ODB) || status=1; \
	  python3 flow/checks/outline.py $(TOP_ODB) || status=1; \
	  exit $$status; } | tee $(CHECKS)/utilization.txt

# scan shift through every chain of each level
check-scan:
	mkdir -p $(CHECKS)
	{ status=0; \
	  python3 flow/checks/scan_shift.py --top $(CHECK_PARTITION) --netlist $(PARTITION_SIGNOFF)/layout/final.v \
	    --chains $(PARTITION_CHAINS) --out $(CHECKS)/scan/$(CHECK_PARTITION) || status=1; \
	  python3 flow/checks/scan_shift.py --top $(CHECK_TOP) \
	    --netlist $(TOP_SIGNOFF)/layout/final.v $(PARTITION_SIGNOFF)/layout/final.v \
	    --chains $(TOP_CHAINS) \
	    --block $(CHECK_PARTITION)=$(PARTITION_CHAINS) \
	    --out $(CHECKS)/scan/$(CHECK_TOP) || status=1; \
	  exit $$status; } | tee $(CHECKS)/scan.txt

# no withdrawn SRAM shape at any level
# check_withdrawn.py skips GDS files, so the final GDS of each level is searched here as bytes:
# GDS keeps cell names as plain ASCII in its structure records.
WITHDRAWN_GDS ?= build/$(CHECK_PARTITION)/13_final.gds build/$(CHECK_TOP)/6_final.gds

check-withdrawn:
	mkdir -p $(CHECKS)
	{ status=0; \
	  python3 flow/check_withdrawn.py rtl designs build/$(CHECK_PARTITION) build/$(CHECK_TOP) \
	    $(PARTITION_SIGNOFF)/layout $(TOP_SIGNOFF)/layout || status=1; \
	  for gds in $(WITHDRAWN_GDS); do \
	    if [ ! -s $$gds ]; then echo "check_withdrawn: $$gds does not exist"; status=1; \
	    elif grep -aq fakeram_256x128 $$gds; then echo "check_withdrawn: $$gds names fakeram_256x128"; status=1; \
	    else echo "check_withdrawn: $$gds, no reference to fakeram_256x128"; fi; \
	  done; \
	  exit $$status; } | tee $(CHECKS)/withdrawn.txt

# static IR drop of both levels added per rail, from each level's sign-off report
check-ir:
	mkdir -p $(CHECKS)
	python3 flow/checks/ir_sum.py --level $(CHECK_PARTITION) $(PARTITION_SIGNOFF)/report.json \
	  --level $(CHECK_TOP) $(TOP_SIGNOFF)/report.json | tee $(CHECKS)/ir.txt

# pins of the partition's abstract and of the top's copy of it, open to the top's router
check-pin-access:
	mkdir -p $(CHECKS)
	python3 flow/checks/pin_access.py $(PARTITION_LEF) --tech $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
	  | tee $(CHECKS)/pin_access.txt

# each script against good and bad inputs of its own
check-selftest:
	mkdir -p $(CHECKS)
	python3 flow/checks/selftest.py --out $(CHECKS)/selftest --kit $(CHECK_KIT) | tee $(CHECKS)/selftest.txt

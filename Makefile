SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# pinned, so runs repeat exactly
THREADS := 4
KIT := build/kit/asap7
TOOLS := $(shell yosys -V) $(shell openroad -version)
export STAMP_EXTRA := threads $(THREADS) $(TOOLS) $(FLOW_HOME)
export KIT

OPENROAD := openroad -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -exit -threads $(THREADS)
STAMP := flow/stamp.sh
COMMON := flow/common.tcl $(KIT).done

.PHONY: kit FORCE
FORCE:

# technology set-up
kit: $(KIT).done

$(KIT).done: build/kit/stamps/kit.hash
	flow/kit.sh build/kit
	cp $< $@

build/kit/stamps/kit.hash: FORCE
	$(STAMP) $@ flow/kit.sh

# one OpenROAD stage: level, output directory, stage, previous stage, script
define stage
$(2)/$(3).odb: $(2)/stamps/$(3).hash
	mkdir -p $(2)/logs
	LEVEL=$(1) OUT=$(2) /usr/bin/time -f '$(3) took %e s' \
	  $(if $(filter %.py,$(5)),$(OPENROAD_PYTHON),$(OPENROAD)) flow/$(5) > $(2)/logs/$(3).log 2>&1 \
	  || { tail -20 $(2)/logs/$(3).log; exit 1; }
	tail -1 $(2)/logs/$(3).log
	cat $(2)/reports/$(3).txt

$(2)/stamps/$(3).hash: $(2)/$(4).odb FORCE
	$(STAMP) $$@ $(2)/$(4).odb flow/$(5) $(COMMON) flow/settings/$(1).tcl $(wildcard flow/sdc/$(1).*.sdc)
endef

# partition
PARTITION := beam_partition
P := build/$(PARTITION)
PARTITION_RTL := $(sort $(wildcard rtl/lib/*.sv rtl/partition/*.sv))
PARTITION_SDC := $(wildcard flow/sdc/$(PARTITION).*.sdc)

.PHONY: partition-synth partition-floorplan partition-power partition-scan \
  partition-global-place partition-repair partition-place partition-image partition-withdrawn
partition-synth: $(P)/1_synth.odb
partition-floorplan: $(P)/2_floorplan.odb
partition-power: $(P)/3_power.odb
partition-scan: $(P)/4_scan.odb
partition-global-place: $(P)/5_global_place.odb
partition-repair: $(P)/6_repair.odb
partition-place: $(P)/7_detail_place.odb
partition-image: $(P)/reports/5_global_place.png $(P)/reports/7_detail_place.png
partition-withdrawn:
	flow/check_withdrawn.py rtl/lib rtl/partition $(P)

$(P)/reports/%.png: $(P)/%.odb flow/image.tcl
	LEVEL=$(PARTITION) OUT=$(P) STAGE=$* xvfb-run -a -s '-screen 0 1920x1080x24' \
	  openroad -gui -no_splash flow/image.tcl > $(P)/logs/$*.image.log 2>&1

$(P)/1_synth.v: $(P)/stamps/1_synth.v.hash
	mkdir -p $(P)/reports $(P)/logs
	LEVEL=$(PARTITION) OUT=$(P) RTL_FILES="$(PARTITION_RTL)" /usr/bin/time -f 'synthesis took %e s' \
	  yosys -c flow/synth.tcl -l $(P)/logs/1_synth.yosys.log > /dev/null 2> $(P)/logs/1_synth.time \
	  || { tail -20 $(P)/logs/1_synth.yosys.log; exit 1; }
	cat $(P)/logs/1_synth.time
	grep -E 'cells$$|Chip area' $(P)/reports/1_synth.stat.txt

$(P)/stamps/1_synth.v.hash: $(KIT).done FORCE
	$(STAMP) $@ $(KIT).done flow/synth.tcl flow/settings/$(PARTITION).tcl $(PARTITION_RTL)

$(P)/1_synth.odb: $(P)/stamps/1_synth.hash
	LEVEL=$(PARTITION) OUT=$(P) MODE=shift $(OPENROAD) flow/synth_check.tcl > $(P)/logs/1_synth.shift.log 2>&1 \
	  || { tail -20 $(P)/logs/1_synth.shift.log; exit 1; }
	LEVEL=$(PARTITION) OUT=$(P) MODE=func /usr/bin/time -f '1_synth check took %e s' \
	  $(OPENROAD) flow/synth_check.tcl > $(P)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(P)/logs/1_synth.log; exit 1; }
	tail -1 $(P)/logs/1_synth.log
	cat $(P)/reports/1_synth.txt

$(P)/stamps/1_synth.hash: $(P)/1_synth.v FORCE
	$(STAMP) $@ $(P)/1_synth.v flow/synth_check.tcl $(COMMON) flow/settings/$(PARTITION).tcl $(PARTITION_SDC)

$(eval $(call stage,$(PARTITION),$(P),2_floorplan,1_synth,floorplan.py))
$(eval $(call stage,$(PARTITION),$(P),3_power,2_floorplan,power.tcl))
$(eval $(call stage,$(PARTITION),$(P),4_scan,3_power,scan.py))
$(eval $(call stage,$(PARTITION),$(P),5_global_place,4_scan,global_place.tcl))
$(eval $(call stage,$(PARTITION),$(P),6_repair,5_global_place,repair.tcl))
$(eval $(call stage,$(PARTITION),$(P),7_detail_place,6_repair,detail_place.tcl))

-include flow/top.mk

# continuous integration, as .ci/run calls it
.PHONY: test
test:
	python3 tests/ci.py

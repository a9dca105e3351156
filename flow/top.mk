# top level
TOP := beamspace_combiner
T := build/$(TOP)
ABSTRACT_DIR := $(P)/abstract
ABSTRACT := $(ABSTRACT_DIR)/$(PARTITION).lef $(foreach corner,SS FF TT,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv rtl/partition/*.sv rtl/top/*.sv))
TOP_SDC := $(wildcard flow/sdc/$(TOP).*.sdc)
TOP_INPUTS := flow/top/common.tcl $(COMMON) flow/settings/$(TOP).tcl $(TOP_SDC) $(ABSTRACT)

.PHONY: top-abstract top-synth top-floorplan top-power top-scan top-global-place top-repair top-place top-image
top-abstract: $(ABSTRACT)
top-synth: $(T)/1_synth.odb
top-floorplan: $(T)/2_floorplan.odb
top-power: $(T)/3_power.odb
top-scan: $(T)/4_scan.odb
top-global-place: $(T)/5_global_place.odb
top-repair: $(T)/6_repair.odb
top-place: $(T)/7_detail_place.odb
top-image: $(T)/reports/7_detail_place.png

# partition abstract from its placed database, one corner a session
$(ABSTRACT_DIR)/$(PARTITION).lef: $(ABSTRACT_DIR)/stamps/abstract.hash
	mkdir -p $(ABSTRACT_DIR)/logs
	LEVEL=$(PARTITION) OUT=$(P) CORNER=LEF $(OPENROAD) flow/top/abstract.tcl > $(ABSTRACT_DIR)/logs/lef.log 2>&1 \
	  || { tail -20 $(ABSTRACT_DIR)/logs/lef.log; exit 1; }
	tail -1 $(ABSTRACT_DIR)/logs/lef.log

$(ABSTRACT_DIR)/$(PARTITION)_%.lib: $(ABSTRACT_DIR)/stamps/abstract.hash
	mkdir -p $(ABSTRACT_DIR)/logs
	LEVEL=$(PARTITION) OUT=$(P) CORNER=$* /usr/bin/time -f 'abstract $* took %e s' \
	  $(OPENROAD) flow/top/abstract.tcl > $(ABSTRACT_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(ABSTRACT_DIR)/logs/$*.log; exit 1; }
	tail -2 $(ABSTRACT_DIR)/logs/$*.log

$(ABSTRACT_DIR)/stamps/abstract.hash: $(P)/7_detail_place.odb FORCE
	$(STAMP) $@ $(P)/7_detail_place.odb flow/top/abstract.tcl $(COMMON) flow/settings/$(PARTITION).tcl $(PARTITION_SDC)

# synthesis with the partition as a black box
$(T)/1_synth.v: $(T)/stamps/1_synth.v.hash
	mkdir -p $(T)/reports $(T)/logs
	LEVEL=$(TOP) OUT=$(T) RTL_FILES="$(TOP_RTL)" /usr/bin/time -f 'synthesis took %e s' \
	  yosys -c flow/top/synth.tcl -l $(T)/logs/1_synth.yosys.log > /dev/null 2> $(T)/logs/1_synth.time \
	  || { tail -20 $(T)/logs/1_synth.yosys.log; exit 1; }
	cat $(T)/logs/1_synth.time
	cat $(T)/reports/1_synth.cells.txt

$(T)/stamps/1_synth.v.hash: $(KIT).done FORCE
	$(STAMP) $@ $(KIT).done flow/top/synth.tcl flow/settings/$(TOP).tcl $(TOP_RTL)

$(T)/1_synth.odb: $(T)/stamps/1_synth.hash
	LEVEL=$(TOP) OUT=$(T) MODE=shift $(OPENROAD) flow/top/synth_check.tcl > $(T)/logs/1_synth.shift.log 2>&1 \
	  || { tail -20 $(T)/logs/1_synth.shift.log; exit 1; }
	LEVEL=$(TOP) OUT=$(T) MODE=func /usr/bin/time -f '1_synth check took %e s' \
	  $(OPENROAD) flow/top/synth_check.tcl > $(T)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(T)/logs/1_synth.log; exit 1; }
	tail -1 $(T)/logs/1_synth.log
	cat $(T)/reports/1_synth.txt

$(T)/stamps/1_synth.hash: $(T)/1_synth.v $(ABSTRACT) FORCE
	$(STAMP) $@ $(T)/1_synth.v flow/top/synth_check.tcl $(TOP_INPUTS)

# one top stage: stage, previous stage, script
define top_stage
$(T)/$(1).odb: $(T)/stamps/$(1).hash
	mkdir -p $(T)/logs
	LEVEL=$(TOP) OUT=$(T) /usr/bin/time -f '$(1) took %e s' \
	  $(if $(filter %.py,$(3)),$(OPENROAD_PYTHON),$(OPENROAD)) flow/top/$(3) > $(T)/logs/$(1).log 2>&1 \
	  || { tail -20 $(T)/logs/$(1).log; exit 1; }
	tail -1 $(T)/logs/$(1).log
	cat $(T)/reports/$(1).txt $(T)/reports/$(1).interfaces.txt

$(T)/stamps/$(1).hash: $(T)/$(2).odb $$(ABSTRACT) FORCE
	$$(STAMP) $$@ $(T)/$(2).odb flow/top/$(3) $$(TOP_INPUTS)
endef

$(eval $(call top_stage,2_floorplan,1_synth,floorplan.py))
$(eval $(call top_stage,3_power,2_floorplan,power.tcl))
$(eval $(call top_stage,4_scan,3_power,scan.py))
$(eval $(call top_stage,5_global_place,4_scan,global_place.tcl))
$(eval $(call top_stage,6_repair,5_global_place,repair.tcl))
$(eval $(call top_stage,7_detail_place,6_repair,detail_place.tcl))

# layout picture
$(T)/reports/7_detail_place.png: $(T)/7_detail_place.odb flow/top/image.tcl
	LEVEL=$(TOP) OUT=$(T) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/image.tcl > $(T)/logs/image.log 2>&1 \
	  || { tail -20 $(T)/logs/image.log; exit 1; }
	tail -1 $(T)/logs/image.log

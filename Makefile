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
COMMON := flow/common.tcl flow/scan_chains.py $(KIT).done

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

$(2)/stamps/$(3).hash: $(2)/$(4).odb $(6) FORCE
	$(STAMP) $$@ $(2)/$(4).odb flow/$(5) $(COMMON) flow/settings/$(1).tcl $(wildcard flow/settings/$(1).wire_rc.tcl) $(wildcard flow/sdc/$(1).*.sdc) $(6)
endef

# parasitics of routed stages, each extracted in a session that writes no
# database (OpenROAD's extraction rewrites the routed wires that it reads):
# level, output directory, stages. Each is redone when the content of its
# database or script changes; the extra files of a stage (its sixth
# argument) are prerequisites of its stamp, so a stage that reads a SPEF
# has it extracted from the database as it stands (an ECO step once read
# the SPEF of an earlier route of its source stage).
define extract
$(foreach stage,$(3),$(2)/$(stage).spef): $(2)/%.spef: $(2)/stamps/%.spef.hash
	mkdir -p $(2)/logs
	LEVEL=$(1) OUT=$(2) STAGE=$$* SPEF=$$@ /usr/bin/time -f '$$* parasitics took %e s' \
	  $(OPENROAD) flow/spef.tcl > $(2)/logs/$$*.spef.log 2>&1 || { tail -20 $(2)/logs/$$*.spef.log; exit 1; }
	tail -2 $(2)/logs/$$*.spef.log

$(foreach stage,$(3),$(2)/stamps/$(stage).spef.hash): $(2)/stamps/%.spef.hash: $(2)/%.odb FORCE
	$(STAMP) $$@ $(2)/$$*.odb flow/spef.tcl $(COMMON) flow/settings/$(1).tcl
endef

# partition
PARTITION := beam_partition
P := build/$(PARTITION)
PARTITION_RTL := $(sort $(wildcard rtl/lib/*.sv rtl/partition/*.sv))
PARTITION_SDC := $(wildcard flow/sdc/$(PARTITION).*.sdc)

.PHONY: partition-synth partition-floorplan partition-power partition-scan \
  partition-global-place partition-repair partition-place partition-image partition-withdrawn \
  partition-clock-tree partition-timing partition-global-route partition-route partition-eco partition-final
partition-synth: $(P)/1_synth.odb
partition-floorplan: $(P)/2_floorplan.odb
partition-power: $(P)/3_power.odb
partition-scan: $(P)/4_scan.odb
partition-global-place: $(P)/5_global_place.odb
partition-repair: $(P)/6_repair.odb
partition-place: $(P)/7_detail_place.odb
partition-clock-tree: $(P)/8_clock_tree.odb
partition-timing: $(P)/9_timing.odb
partition-global-route: $(P)/10_global_route.odb
partition-route: $(P)/11_detail_route.odb
partition-eco: $(P)/12_eco_check.odb
partition-final: $(P)/13_final.gds
partition-image: $(P)/reports/5_global_place.png $(P)/reports/7_detail_place.png
partition-withdrawn:
	flow/check_withdrawn.py rtl/lib rtl/partition $(P)

$(P)/reports/%.png: $(P)/%.odb flow/image.tcl
	LEVEL=$(PARTITION) OUT=$(P) STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/image.tcl > $(P)/logs/$*.image.log 2>&1 || { tail -20 $(P)/logs/$*.image.log; exit 1; }
	tail -1 $(P)/logs/$*.image.log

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
$(eval $(call stage,$(PARTITION),$(P),5_global_place,4_scan,global_place.py,flow/port_registers.py))
$(eval $(call stage,$(PARTITION),$(P),6_repair,5_global_place,repair.tcl))
$(eval $(call stage,$(PARTITION),$(P),7_detail_place,6_repair,detail_place.tcl))
$(eval $(call stage,$(PARTITION),$(P),8_clock_tree,7_detail_place,clock_tree.py))
$(eval $(call stage,$(PARTITION),$(P),9_timing,8_clock_tree,timing.py,flow/corners.tcl flow/scan_order.py flow/port_registers.py flow/clock_balance.py))
$(eval $(call stage,$(PARTITION),$(P),10_clock_leaves,9_timing,clock_leaves.tcl,flow/corners.tcl flow/clock_slew.tcl flow/route_layers.tcl))
$(eval $(call stage,$(PARTITION),$(P),10_global_route,10_clock_leaves,global_route.tcl,flow/corners.tcl flow/clock_slew.tcl flow/route_layers.tcl))
$(eval $(call stage,$(PARTITION),$(P),10_route_repair,10_global_route,route_repair.tcl,flow/corners.tcl flow/route_layers.tcl))
$(eval $(call stage,$(PARTITION),$(P),11_detail_route,10_route_repair,detail_route.tcl,flow/fill.tcl))
# The last misses are mended on the routed database's own extraction
# (flow/eco.tcl), in one step that sizes, buffers a few nets and adds hold
# cells, with only the nets that it touches routed again.
$(eval $(call stage,$(PARTITION),$(P),12_eco,11_detail_route,eco.tcl,flow/corners.tcl flow/clock_slew.tcl flow/route_layers.tcl flow/fill.tcl flow/vt_swap.tcl $(P)/11_detail_route.spef))
# A second round (flow/eco_second.tcl) on the first round's own routed
# wires cuts wide clock leaves and splits resistive signal nets.
$(eval $(call stage,$(PARTITION),$(P),12_eco_second,12_eco,eco_second.tcl,flow/eco_route.tcl flow/corners.tcl flow/clock_slew.tcl flow/route_layers.tcl flow/fill.tcl $(P)/12_eco.spef))
$(eval $(call extract,$(PARTITION),$(P),11_detail_route 12_eco 12_eco_second 13_final))
$(eval $(call stage,$(PARTITION),$(P),12_eco_check,12_eco_second,eco_check.tcl,flow/corners.tcl flow/route_layers.tcl flow/vt_swap.tcl $(P)/12_eco_second.spef))
$(eval $(call stage,$(PARTITION),$(P),13_final,12_eco_check,final.tcl))

# layout stream: the routed DEF with the kit's cell layouts; the SRAMs have
# no layout in the kit and stay empty cells
$(P)/13_final.gds: $(P)/13_final.odb flow/stream.sh
	flow/stream.sh $(PARTITION) $(P)/13_final.def $@ $(P)/logs/13_final.gds.log

# partition views for the top
ABSTRACT_DIR := $(P)/abstract
ABSTRACT := $(ABSTRACT_DIR)/$(PARTITION).lef $(foreach corner,SS FF TT,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)
ABSTRACT_SOURCE ?= 13_final

.PHONY: top-abstract
top-abstract: $(ABSTRACT)

# partition views, one corner a session
$(ABSTRACT_DIR)/$(PARTITION).lef: $(ABSTRACT_DIR)/stamps/abstract.hash
	mkdir -p $(ABSTRACT_DIR)/logs
	LEVEL=$(PARTITION) OUT=$(P) CORNER=LEF SOURCE=$(ABSTRACT_SOURCE) $(OPENROAD) flow/abstract.tcl > $(ABSTRACT_DIR)/logs/lef.log 2>&1 \
	  || { tail -20 $(ABSTRACT_DIR)/logs/lef.log; exit 1; }
	tail -1 $(ABSTRACT_DIR)/logs/lef.log

$(ABSTRACT_DIR)/$(PARTITION)_%.lib: $(ABSTRACT_DIR)/stamps/abstract.hash
	mkdir -p $(ABSTRACT_DIR)/logs
	LEVEL=$(PARTITION) OUT=$(P) CORNER=$* SOURCE=$(ABSTRACT_SOURCE) /usr/bin/time -f 'abstract $* took %e s' \
	  $(OPENROAD) flow/abstract.tcl > $(ABSTRACT_DIR)/logs/$*.log 2>&1 \
	  || { tail -20 $(ABSTRACT_DIR)/logs/$*.log; exit 1; }
	tail -2 $(ABSTRACT_DIR)/logs/$*.log

$(ABSTRACT_DIR)/stamps/abstract.hash: $(P)/$(ABSTRACT_SOURCE).odb FORCE
	$(STAMP) $@ $(P)/$(ABSTRACT_SOURCE).odb flow/abstract.tcl flow/open_abstract.tcl flow/pin_openings.py $(COMMON) flow/settings/$(PARTITION).tcl \
	  $(PARTITION_SDC)

-include flow/top.mk
-include flow/checks.mk

# hand-off views of both levels, from their final databases: GDS, LEF,
# Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode
HANDOFF := build/handoff
HANDOFF_FILES :=
PARTITION_SPEF := $(P)/13_final.spef

$(P)/13_final.def $(P)/13_final.v: $(P)/13_final.odb ;


# one hand-off file: level, name, source
define handoff_file
HANDOFF_FILES += $(HANDOFF)/$(1)/$(2)
$(HANDOFF)/$(1)/$(2): $(3)
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_file,$(PARTITION),$(PARTITION).gds,$(P)/13_final.gds))
$(eval $(call handoff_file,$(PARTITION),$(PARTITION).lef,$(ABSTRACT_DIR)/$(PARTITION).lef))
$(eval $(call handoff_file,$(PARTITION),$(PARTITION).v,$(P)/13_final.v))
$(eval $(call handoff_file,$(PARTITION),$(PARTITION).spef,$(PARTITION_SPEF)))
$(foreach corner,SS TT FF,$(eval $(call handoff_file,$(PARTITION),$(PARTITION)_$(corner).lib,$(ABSTRACT_DIR)/$(PARTITION)_$(corner).lib)))
$(foreach sdc,$(PARTITION_SDC),$(eval $(call handoff_file,$(PARTITION),$(notdir $(sdc)),$(sdc))))

$(eval $(call handoff_file,$(TOP),$(TOP).gds,$(T)/6_final.gds))
$(eval $(call handoff_file,$(TOP),$(TOP).lef,$(TOP_VIEWS)/$(TOP).lef))
$(eval $(call handoff_file,$(TOP),$(TOP).v,$(T)/14_final.v))
$(eval $(call handoff_file,$(TOP),$(TOP).spef,$(TOP_VIEWS)/$(TOP).spef))
$(foreach corner,SS TT FF,$(eval $(call handoff_file,$(TOP),$(TOP)_$(corner).lib,$(TOP_VIEWS)/$(TOP)_$(corner).lib)))
$(foreach sdc,$(TOP_SDC),$(eval $(call handoff_file,$(TOP),$(notdir $(sdc)),$(sdc))))

# The partition's views must come from its final database.
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_SOURCE),13_final)
$(error the hand-off takes the partition's views from 13_final, not $(ABSTRACT_SOURCE))
endif
endif

.PHONY: handoff
handoff: partition-final top-abstract top-gds top-views $(HANDOFF_FILES)
	ls -l $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)

# every level from its sources to GDS and hand-off views, then sign-off and
# the project's own scripts; a failure of one still runs the others
.PHONY: signoff
signoff:
	$(MAKE) partition-final
	$(MAKE) top-abstract top-gds top-views
	$(MAKE) handoff
	status=0; \
	signoff run signoff/$(PARTITION).toml || status=1; \
	signoff run signoff/$(TOP).toml || status=1; \
	$(MAKE) check-all || status=1; \
	exit $$status

# continuous integration, as .ci/run calls it
.PHONY: test
test:
	python3 tests/ci.py

# The partition's wire resistance and capacitance per layer, fitted to the
# extraction of its last sign-off run. Not part of the chain, since it needs
# a routed partition; the result is committed.
.PHONY: partition-wire-rc
partition-wire-rc:
	python3 flow/rc_fit.py --def build/signoff/$(PARTITION)/layout/final.def \
	  --spef build/signoff/$(PARTITION)/parasitics/SS.spef --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	  --note "$(NOTE)" --out flow/settings/$(PARTITION).wire_rc.tcl

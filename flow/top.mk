# top level
TOP := beamspace_combiner
T := build/$(TOP)
TOP_RTL := $(sort $(wildcard rtl/lib/*.sv rtl/partition/*.sv rtl/top/*.sv))
TOP_SDC := $(wildcard flow/sdc/$(TOP).*.sdc)
TOP_LEF := $(T)/partition/$(PARTITION).lef
TOP_INPUTS := flow/top/common.tcl flow/corners.tcl $(COMMON) flow/settings/$(TOP).tcl flow/settings/$(TOP).wire_rc.tcl \
  $(TOP_SDC) $(ABSTRACT) $(TOP_LEF)

# partition LEF with its supply straps in pieces of half the M7 strap pitch
$(TOP_LEF): $(ABSTRACT_DIR)/$(PARTITION).lef flow/top/supply_pins.py
	mkdir -p $(@D)
	python3 flow/top/supply_pins.py $< $@ 2.7 VDD VSS

.PHONY: top-synth top-floorplan top-power top-scan top-global-place top-repair top-place top-image \
  top-cts top-timing top-global-route top-route-hold top-route top-eco top-eco-last top-final top-gds top-views top-ir
top-synth: $(T)/1_synth.odb
top-floorplan: $(T)/2_floorplan.odb
top-power: $(T)/3_power.odb
top-scan: $(T)/4_scan.odb
top-global-place: $(T)/5_global_place.odb
top-repair: $(T)/6_repair.odb
top-place: $(T)/7_detail_place.odb
top-image: $(T)/reports/7_detail_place.png
top-cts: $(T)/9_clock_balance.odb
top-timing: $(T)/11_scan_hold.odb
top-global-route: $(T)/12_global_route.odb
top-route-hold: $(T)/12_route_hold.odb $(T)/reports/12_route_hold.ss.slacks.txt
top-route: $(T)/13_detail_route.odb
top-eco: $(T)/13_eco_finish.odb
top-eco-last: $(T)/13_eco_last_finish.odb
top-final: $(T)/14_final.odb
top-gds: $(T)/6_final.gds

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

$(T)/stamps/1_synth.hash: $(T)/1_synth.v $(ABSTRACT) $(TOP_LEF) FORCE
	$(STAMP) $@ $(T)/1_synth.v flow/top/synth_check.tcl $(TOP_INPUTS)

# one top stage: stage, previous stage, script, further inputs
define top_stage
$(T)/$(1).odb: $(T)/stamps/$(1).hash
	mkdir -p $(T)/logs
	LEVEL=$(TOP) OUT=$(T) /usr/bin/time -f '$(1) took %e s' \
	  $(if $(filter %.py,$(3)),$(OPENROAD_PYTHON),$(OPENROAD)) flow/top/$(3) > $(T)/logs/$(1).log 2>&1 \
	  || { tail -20 $(T)/logs/$(1).log; exit 1; }
	tail -1 $(T)/logs/$(1).log
	cat $(T)/reports/$(1).txt $(T)/reports/$(1).interfaces.txt

$(T)/stamps/$(1).hash: $(T)/$(2).odb $$(ABSTRACT) $$(TOP_LEF) FORCE
	$$(STAMP) $$@ $(T)/$(2).odb flow/top/$(3) $(4) $$(TOP_INPUTS)
endef

$(eval $(call top_stage,2_floorplan,1_synth,floorplan.py))
$(eval $(call top_stage,3_power,2_floorplan,power.tcl))
$(eval $(call top_stage,4_scan,3_power,scan.py))
$(eval $(call top_stage,5_global_place,4_scan,global_place.py,flow/top/fences.py flow/top/chains.py flow/top/join_enables.py flow/top/table_chains.py))
$(eval $(call top_stage,6_repair,5_global_place,repair.tcl))
$(eval $(call top_stage,7_detail_place,6_repair,detail_place.tcl))
$(eval $(call top_stage,8_clock_tree,7_detail_place,clock_tree.tcl))
$(eval $(call top_stage,9_clock_balance,8_clock_tree,clock_balance.tcl))
$(eval $(call top_stage,10_timing,9_clock_balance,timing.tcl))
$(eval $(call top_stage,11_hold,10_timing,hold.tcl,flow/top/hold_tiers.tcl))
$(eval $(call top_stage,11_scan_hold,11_hold,scan_hold.tcl,flow/top/hold_tiers.tcl))
$(eval $(call top_stage,12_global_route,11_scan_hold,global_route.tcl))
$(eval $(call top_stage,12_route_hold,12_global_route,route_hold.tcl))
$(eval $(call top_stage,13_detail_route,12_route_hold,detail_route.tcl,flow/top/net_names.tcl flow/fill.tcl))
$(eval $(call top_stage,14_final,13_eco_finish,final.tcl,flow/top/eco_common.tcl flow/top/net_names.tcl flow/fill.tcl))

# The route stage's hold repair sees FF alone, so its database is read again
# at SS for setup.
$(T)/reports/12_route_hold.ss.slacks.txt: $(T)/12_route_hold.odb flow/top/route_check.tcl
	LEVEL=$(TOP) OUT=$(T) $(OPENROAD) flow/top/route_check.tcl > $(T)/logs/12_route_hold.ss.log 2>&1 \
	  || { tail -20 $(T)/logs/12_route_hold.ss.log; exit 1; }
	cat $@ $(T)/reports/12_route_hold.ss.interfaces.txt

# Repair after the detailed route, on extracted parasitics: the clock taps
# and padded clock gates that the extracted tree clocks late lose padding
# buffers (eco_clock.tcl);
# then hold at FF and TT in the functional mode and at FF in the shift
# mode, each under the setup guard at SS written on the clock stage's
# result (eco_guard.tcl); then slew, setup and hold at SS, and an
# incremental route of every net that these stages touched or left without
# wires, after a pin access check around the changed cells; then a second
# route of whatever that route left in violation (eco_finish.tcl), which
# passes the database on unchanged when nothing is left. The final stage
# takes 13_eco_finish.
ECO_TOP := flow/top/eco_common.tcl flow/top/net_names.tcl flow/fill.tcl
$(eval $(call top_stage,13_eco_clock,13_detail_route,eco_clock.tcl,$(ECO_TOP) $(T)/13_detail_route.spef))
ECO_GUARD := $(T)/13_eco_clock.setup_guard.txt
$(ECO_GUARD): $(T)/stamps/13_eco_clock.guard.hash
	LEVEL=$(TOP) OUT=$(T) $(OPENROAD) flow/top/eco_guard.tcl > $(T)/logs/13_eco_clock.guard.log 2>&1 \
	  || { tail -20 $(T)/logs/13_eco_clock.guard.log; exit 1; }
	tail -1 $(T)/logs/13_eco_clock.guard.log
$(T)/stamps/13_eco_clock.guard.hash: $(T)/13_eco_clock.odb $(T)/13_eco_clock.spef FORCE
	$(STAMP) $@ $(T)/13_eco_clock.odb $(T)/13_eco_clock.spef flow/top/eco_guard.tcl $(ECO_TOP) $(TOP_INPUTS)
$(eval $(call top_stage,13_eco_hold_ff,13_eco_clock,eco_hold_ff.tcl,flow/top/eco_hold.tcl $(ECO_TOP) $(ECO_GUARD) $(T)/13_eco_clock.spef))
$(eval $(call top_stage,13_eco_hold_tt,13_eco_hold_ff,eco_hold_tt.tcl,flow/top/eco_hold.tcl $(ECO_TOP) $(ECO_GUARD) $(T)/13_eco_hold_ff.spef))
$(eval $(call top_stage,13_eco_hold_shift,13_eco_hold_tt,eco_hold_shift.tcl,flow/top/eco_hold.tcl $(ECO_TOP) $(ECO_GUARD) $(T)/13_eco_hold_tt.spef))
$(eval $(call top_stage,13_eco_route,13_eco_hold_shift,eco_route.tcl,$(T)/reports/13_detail_route.drc.rpt $(ECO_TOP) $(T)/13_eco_hold_shift.spef))
# the nets of the ECO route's last violations, and any net still without
# wires, routed once more (eco_finish.tcl)
$(eval $(call top_stage,13_eco_finish,13_eco_route,eco_finish.tcl,$(T)/reports/13_eco_route.drc.rpt $(ECO_TOP)))

# A second round on the first round's routed result (make top-eco-last),
# outside the final stage's chain; no build has run it. On every net's
# extracted wires: slew, capacitance, setup and hold at SS, and the setup
# guard of this round (eco_last_setup.tcl); hold at FF in the functional
# and the shift mode under that guard; one route of everything that the
# round touched (eco_last_route.tcl) and one more of what that route left
# (eco_finish.tcl by eco_last_finish.tcl).
$(eval $(call top_stage,13_eco_last_setup,13_eco_finish,eco_last_setup.tcl,$(ECO_TOP) $(T)/13_eco_finish.spef))
$(eval $(call top_stage,13_eco_last_hold_ff,13_eco_last_setup,eco_last_hold_ff.tcl,flow/top/eco_hold.tcl $(ECO_TOP) $(T)/13_eco_last_setup.spef))
$(eval $(call top_stage,13_eco_last_hold_shift,13_eco_last_hold_ff,eco_last_hold_shift.tcl,flow/top/eco_hold.tcl $(ECO_TOP) $(T)/13_eco_last_hold_ff.spef))
$(eval $(call top_stage,13_eco_last_route,13_eco_last_hold_shift,eco_last_route.tcl,$(ECO_TOP) $(T)/13_eco_last_hold_shift.spef))
$(eval $(call top_stage,13_eco_last_finish,13_eco_last_route,eco_last_finish.tcl,flow/top/eco_finish.tcl $(T)/reports/13_eco_last_route.drc.rpt $(ECO_TOP)))

# files of the further inputs that make builds first
$(T)/stamps/13_eco_clock.hash: $(T)/13_detail_route.spef
$(T)/stamps/13_eco_hold_ff.hash: $(ECO_GUARD) $(T)/13_eco_clock.spef
$(T)/stamps/13_eco_hold_tt.hash: $(ECO_GUARD) $(T)/13_eco_hold_ff.spef
$(T)/stamps/13_eco_hold_shift.hash: $(ECO_GUARD) $(T)/13_eco_hold_tt.spef
$(T)/stamps/13_eco_route.hash: $(T)/13_eco_hold_shift.spef
$(T)/stamps/13_eco_last_setup.hash: $(T)/13_eco_finish.spef
$(T)/stamps/13_eco_last_hold_ff.hash: $(T)/13_eco_last_setup.spef
$(T)/stamps/13_eco_last_hold_shift.hash: $(T)/13_eco_last_hold_ff.spef
$(T)/stamps/13_eco_last_route.hash: $(T)/13_eco_last_hold_shift.spef

# each ECO stage's source parasitics
$(eval $(call extract,$(TOP),$(T),13_detail_route 13_eco_clock 13_eco_hold_ff 13_eco_hold_tt 13_eco_hold_shift \
  13_eco_finish 13_eco_last_setup 13_eco_last_hold_ff 13_eco_last_hold_shift))

# the final stage writes its DEF, netlist and 6_final.odb beside its database
$(T)/14_final.def $(T)/14_final.v $(T)/6_final.odb: $(T)/14_final.odb ;

# GDS: the top's DEF with the kit's cells and the partition's own GDS
PARTITION_GDS := $(P)/$(ABSTRACT_SOURCE).gds
$(T)/6_final.gds: $(T)/14_final.odb $(PARTITION_GDS) flow/stream.sh
	EXTRA_LEF="$(TOP_LEF)" EXTRA_GDS="$(PARTITION_GDS)" \
	  flow/stream.sh $(TOP) $(T)/14_final.def $@ $(T)/logs/6_final.gds.log

# hand-off views of the routed top, one corner a session
TOP_VIEWS := $(T)/views
top-views: $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).spef \
  $(foreach corner,SS FF TT,$(TOP_VIEWS)/$(TOP)_$(corner).lib) $(T)/14_final.v $(T)/6_final.gds

$(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).spef: $(TOP_VIEWS)/%: $(T)/14_final.odb flow/top/views.tcl flow/open_abstract.tcl flow/pin_openings.py
	mkdir -p $(TOP_VIEWS)/logs
	LEVEL=$(TOP) OUT=$(T) VIEW=$(if $(filter %.lef,$@),LEF,SPEF) $(OPENROAD) flow/top/views.tcl > $(TOP_VIEWS)/logs/$*.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/logs/$*.log; exit 1; }
	tail -1 $(TOP_VIEWS)/logs/$*.log

$(TOP_VIEWS)/$(TOP)_%.lib: $(T)/14_final.odb $(TOP_VIEWS)/$(TOP).spef flow/top/views.tcl $(TOP_SDC) $(ABSTRACT)
	mkdir -p $(TOP_VIEWS)/logs
	LEVEL=$(TOP) OUT=$(T) VIEW=$* /usr/bin/time -f 'view $* took %e s' \
	  $(OPENROAD) flow/top/views.tcl > $(TOP_VIEWS)/logs/$*.log 2>&1 \
	  || { tail -20 $(TOP_VIEWS)/logs/$*.log; exit 1; }
	tail -2 $(TOP_VIEWS)/logs/$*.log

# The top's signal wire estimate for placement, fitted to a global route of
# one of its own stages (WIRE_RC_STAGE, run again with the global route
# stage's settings). Not part of the chain, since it needs a placed top; the
# result is committed.
WIRE_RC_STAGE ?= 11_scan_hold
.PHONY: top-wire-rc
top-wire-rc: $(T)/$(WIRE_RC_STAGE).odb
	LEVEL=$(TOP) OUT=$(T) STAGE=$(WIRE_RC_STAGE) WIRE_RC=flow/settings/$(TOP).wire_rc.tcl \
	  $(OPENROAD_PYTHON) flow/top/wire_rc_fit.py > $(T)/logs/wire_rc.log 2>&1 || { tail -20 $(T)/logs/wire_rc.log; exit 1; }
	tail -1 $(T)/logs/wire_rc.log

# static drop of a stage's grid at its bump sites, by OpenROAD's solver
IR_STAGE ?= 14_final
top-ir: $(T)/$(IR_STAGE).odb
	LEVEL=$(TOP) OUT=$(T) STAGE=$(IR_STAGE) /usr/bin/time -f 'drop analysis took %e s' \
	  $(OPENROAD) flow/top/ir.tcl > $(T)/logs/$(IR_STAGE).ir.log 2>&1 \
	  || { tail -20 $(T)/logs/$(IR_STAGE).ir.log; exit 1; }
	cat $(T)/reports/$(IR_STAGE).ir.txt

# bump sites: the sign-off configuration's power sources against the grid
.PHONY: top-bump-sites
top-bump-sites: $(T)/3_power.odb
	python3 flow/top/bump_sites.py --write $(T)/reports/bump_sites.tsv signoff/$(TOP).toml

$(T)/reports/bump_sites.checked: $(T)/3_power.odb signoff/$(TOP).toml flow/top/bump_sites.py
	python3 flow/top/bump_sites.py $(T)/reports/bump_sites.tsv signoff/$(TOP).toml
	touch $@

$(T)/stamps/4_scan.hash: $(T)/reports/bump_sites.checked

# layout picture
$(T)/reports/7_detail_place.png: $(T)/7_detail_place.odb flow/top/image.tcl
	LEVEL=$(TOP) OUT=$(T) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/image.tcl > $(T)/logs/image.log 2>&1 \
	  || { tail -20 $(T)/logs/image.log; exit 1; }
	tail -1 $(T)/logs/image.log

# routed picture: signal and clock wiring on M2 to M7
.PHONY: top-image-routed
top-image-routed: $(T)/reports/14_final.png
$(T)/reports/14_final.png: $(T)/14_final.odb flow/top/image.tcl
	LEVEL=$(TOP) OUT=$(T) STAGE=14_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/image.tcl > $(T)/logs/image_routed.log 2>&1 \
	  || { tail -20 $(T)/logs/image_routed.log; exit 1; }
	tail -1 $(T)/logs/image_routed.log

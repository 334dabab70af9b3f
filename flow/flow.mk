# Implementation flow, one target a stage, each leaving its database

LEVEL ?= zrwa_bank
REVISION ?= a
FLOW_THREADS ?= 6

# ABC's delay goal in ps: the period less uncertainty, register overhead and
# room for the wires that synthesis does not see
ABC_DELAY ?= 750

include flow/levels.mk

# Builds: build/zrwa_bank, build/zrwa_merge-a, build/zrwa_top-b and so on
design_of = $(if $(filter zrwa_bank,$(1)),$(1),$(1)-$(2))
level_of = $(firstword $(subst -, ,$(1)))
revision_of = $(or $(word 2,$(subst -, ,$(1))),a)
DESIGN := $(call design_of,$(LEVEL),$(REVISION))

RTL_zrwa_bank = $(wildcard rtl/common/*.sv rtl/bank/*.sv)
RTL_zrwa_merge = $(wildcard rtl/common/*.sv rtl/merge/*.sv)
RTL_zrwa_top = $(wildcard rtl/common/*.sv rtl/top/*.sv)
PARTITION_RTL = $(wildcard rtl/common/*.sv rtl/bank/*.sv rtl/merge/*.sv)

# The top's views of its partitions, from the same revision's merge
blocks_of = $(if $(filter zrwa_top,$(call level_of,$(1))),build/zrwa_bank/abstract/zrwa_bank \
  build/zrwa_merge-$(call revision_of,$(1))/abstract/zrwa_merge)

# Settings handed to every tool of one build
flow_env = LEVEL=$(call level_of,$(1)) REVISION=$(call revision_of,$(1)) DESIGN=$(1) \
  THREADS=$(FLOW_THREADS) DIE="$($(1).die)" LAYERS="$($(1).layers)" DENSITY=$($(1).density) \
  BLOCKS="$(call blocks_of,$(1))" CORNERS="ss" SYNTH=build/$(1)/synth/synth.v \
  SDC=constraints/$(call level_of,$(1)).func.sdc OVERFLOW="$($(1).overflow)" ROUTE_PASSES="$($(1).route_passes)" GRT_REPAIR="$($(1).grt_repair)" \
  PLACE_MARGIN=$(or $($(1).place_margin),10)

.PHONY: synth floorplan place timing cts grt route patch eco fix fix2 final gds abstract picture check-floorplan check-floorplan-faults \
  check-floorplan-top-faults
synth: build/$(DESIGN)/synth/synth.v
floorplan: build/$(DESIGN)/floorplan/floorplan.odb
place: build/$(DESIGN)/place/place.odb
timing: build/$(DESIGN)/place/timing.rpt
cts: build/$(DESIGN)/cts/cts.odb
grt: build/$(DESIGN)/grt/grt.odb
route: build/$(DESIGN)/route/route.odb
patch: build/$(DESIGN)/patch/patch.odb
eco: build/$(DESIGN)/eco/eco.odb
fix: build/$(DESIGN)/fix/fix.odb
fix2: build/$(DESIGN)/fix2/fix2.odb
final: build/$(DESIGN)/final/final.odb
gds: build/$(DESIGN)/final/final.gds
abstract: build/$(DESIGN)/abstract/$(LEVEL).lef

# Every stage's database stays once made: make would otherwise delete a
# stage that it made only on the way to another target
.SECONDARY:

.SECONDEXPANSION:

# Synthesis. Revision B uses revision A's netlist.
build/%/synth/synth.v: $$(or $$(RTL_FILES),$$(RTL_$$(call level_of,$$*))) $$(if $$(filter zrwa_top,$$(call level_of,$$*)),$$(PARTITION_RTL)) \
    flow/synth.tcl
	mkdir -p $(@D)
	$(call flow_env,$*) OUT=$(@D) ABC_DELAY=$(ABC_DELAY) RTL_FILES="$(or $(RTL_FILES),$(RTL_$(call level_of,$*)))" \
	  PARTITION_FILES="$(PARTITION_RTL)" \
	  yosys -c flow/synth.tcl -q -l $(@D)/synth.log
build/%-b/synth/synth.v: build/%-a/synth/synth.v
	mkdir -p $(@D)
	cp $(<D)/synth.v $(<D)/reset_sync.txt $(<D)/synth_stat.txt $(@D)/

# Floorplan: outline, macros, pins, taps, power grid, scan flip-flops
build/%/floorplan/floorplan.odb: build/%/synth/synth.v flow/floorplan.tcl flow/floorplan_$$(call level_of,$$*).tcl \
    flow/kit.tcl flow/levels.mk flow/pdn.tcl flow/bumps.tcl flow/scan_swap.tcl constraints/$$(call level_of,$$*).func.sdc \
    $$(addsuffix .lef,$$(call blocks_of,$$*))
	mkdir -p $(@D)
	$(call flow_env,$*) OUT=$(@D) openroad -no_splash -exit -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null

# Placement: global placement, scan chains, repair, detailed placement
build/%/place/place.odb: build/%/floorplan/floorplan.odb flow/place.tcl flow/place_port_registers.tcl flow/place_copies.tcl flow/place_reset.tcl flow/scan_stitch.tcl flow/levels.mk
	mkdir -p $(@D)
	$(call flow_env,$*) OUT=$(@D) openroad -no_splash -exit -log $(@D)/place.log flow/place.tcl > /dev/null

# Clock tree, global and detailed routing, the timing ECO on the routed
# database and the final database, repaired and timed at the slow and fast
# corners together. A stage's console (where a script error appears, which
# the log leaves out) is kept beside its log.
ROUTE_CORNERS ?= ss ff
define stage_recipe
mkdir -p $(@D)
$(call flow_env,$(1)) CORNERS="$(ROUTE_CORNERS)" FROM=$(call final_from,$(1)) OUT=$(@D) openroad -no_splash -exit -log $(@D)/$(2).log flow/$(2).tcl \
  > $(@D)/$(2).out 2>&1 || { tail -5 $(@D)/$(2).out; exit 1; }
endef
# The top's clock stages read its trunk and feeds' procedures
top_clock = $(if $(filter zrwa_top,$(call level_of,$(1))),flow/clock_top.tcl)
build/%/cts/cts.odb: build/%/place/place.odb flow/cts.tcl flow/clock_tree.tcl flow/port_skew.tcl $$(call top_clock,$$*)
	$(call stage_recipe,$*,cts)
# Global routing: clock leaves on the tree, the repair rounds, clock leaves
# again on their result
leaves_recipe = $(call flow_env,$(1)) CORNERS="$(ROUTE_CORNERS)" OUT=$(@D) LEAVES_NAME=$(2) LEAVES_FROM=$(3) \
  LEAVES_TO=$(4) openroad -no_splash -exit -log $(@D)/leaves_$(2).log flow/leaves.tcl > /dev/null
build/%/grt/grt.odb: build/%/cts/cts.odb flow/leaves.tcl flow/grt.tcl flow/grt_settings.tcl flow/clock_leaves.tcl $$(call top_clock,$$*)
	mkdir -p $(@D)
	$(call leaves_recipe,$*,first,build/$*/cts/cts.odb,$(@D)/leaves.odb)
	$(call stage_recipe,$*,grt)
	$(call leaves_recipe,$*,last,$(@D)/repaired.odb,$@)
build/%/route/route.odb: build/%/grt/grt.odb flow/route.tcl
	$(call stage_recipe,$*,route)
# Patch: repairs that need new cells or drive strengths on the routed
# database, routed again incrementally; then the ECO's flavour swaps, which
# need no new wire
build/%/patch/patch.odb: build/%/route/route.odb flow/patch.tcl flow/clock_leaves.tcl $$(call top_clock,$$*)
	$(call stage_recipe,$*,patch)
build/%/eco/eco.odb: build/%/patch/patch.odb flow/eco.tcl flow/eco_apply.tcl $$(call top_clock,$$*)
	$(call stage_recipe,$*,eco)
	$(call flow_env,$*) OUT=$(@D) openroad -no_splash -exit -log $(@D)/eco_apply.log flow/eco_apply.tcl > /dev/null
# The top's physical ECO: the repairs that need new cells (flow/fix.tcl),
# with only their nets routed again while every other wire is held
# (flow/hold_wires.py, flow/fix_route.sh). Its edits are timed on the old
# wires' parasitics, which a changed net keeps until it is routed, so a
# second pass (fix2) repairs what the first one's new wires left. Each pass
# ends with a check and repair of the whole released database by the
# detailed router (flow/fix_clean.tcl), for the spacing rules that it does
# not apply against held wires.
FIX_SCRIPTS = flow/fix.tcl flow/clock_leaves.tcl flow/hold_wires.py flow/fix_route.tcl flow/fix_route.sh flow/fix_clean.tcl
define fix_recipe
mkdir -p $(@D)
$(call flow_env,$(1)) CORNERS="$(ROUTE_CORNERS)" FIX_FROM=$(2) OUT=$(@D) openroad -no_splash -exit -log $(@D)/fix.log \
  flow/fix.tcl > $(@D)/fix.out 2>&1 || { tail -5 $(@D)/fix.out; exit 1; }
rm -f $(@D)/fix_drc.rpt
$(call flow_env,$(1)) CORNERS="$(ROUTE_CORNERS)" OUT=$(@D) bash flow/fix_route.sh > $(@D)/fix_route.txt 2>&1 \
  || { cat $(@D)/fix_route.txt; exit 1; }
cat $(@D)/fix_route.txt
openroad -python -exit flow/hold_wires.py release $(@D)/held.odb $(@D)/routed.odb $(@D)/route_nets.txt $(@D)/held.txt \
  $(@D)/released.odb $(3) > $(@D)/release.log 2>&1 || { tail -5 $(@D)/release.log; exit 1; }
$(call flow_env,$(1)) CORNERS="$(ROUTE_CORNERS)" OUT=$(@D) openroad -no_splash -exit -log $(@D)/clean.log \
  flow/fix_clean.tcl > $(@D)/clean.out 2>&1 || { tail -5 $(@D)/clean.out; grep -q 'ERROR DRT-1231' $(@D)/clean.out || exit 1; \
  cp $(@D)/clean.out $(@D)/clean_first.out; echo "fix_clean: again with workers of 9 global routing cells"; \
  $(call flow_env,$(1)) CORNERS="$(ROUTE_CORNERS)" OUT=$(@D) CLEAN_SIZE=9 openroad -no_splash -exit -log $(@D)/clean.log \
    flow/fix_clean.tcl > $(@D)/clean.out 2>&1 || { tail -5 $(@D)/clean.out; exit 1; }; }
grep '^fix_clean:' $(@D)/clean.out
mv $(@D)/clean.odb $@
endef
# The held nets get their wires back as the router wrote them: from the
# timing ECO's database in the first pass, and from the first pass's
# database, which the router's repair step wrote, in the second
# (flow/hold_wires.py)
build/%/fix/fix.odb: build/%/eco/eco.odb $(FIX_SCRIPTS)
	$(call fix_recipe,$*,eco,build/$*/eco/eco.odb)
build/%/fix2/fix2.odb: build/%/fix/fix.odb $(FIX_SCRIPTS)
	$(call fix_recipe,$*,fix,build/$*/fix/fix.odb)
# The final database comes from the physical ECO's second pass at the top and
# from the timing ECO at the partitions (or, with FINAL_FROM=route, from the
# routed database itself). In the rewrite-rate run each top's first pass
# left one pin over signoff's slew limit at SS (bank 0's walk data into the
# spine's OR, 323.5 ps on A and 332.4 ps on B against 320 ps), which the second
# pass repaired. The RTL-repair run's tops (commit b0b4ecc) came from A's
# first pass and B's third.
# Merge B's comes from one physical ECO pass: built from its routed database
# with the patch stage's 48 ps of SRAM hold margin, its timing ECO left
# -12.7 ps of setup at SS at the queue SRAMs' addresses, three of its
# resizes refused for their pin shapes; the pass repairs it with new cells
# and wires (flat-setup run).
zrwa_merge-b.final_from = fix
# The bank's comes from its second physical ECO pass. The patch stage's hold
# repair, timed on ideal wires, leaves setup misses that the timing ECO
# cannot close (-38.7 ps at SS in the slot-reuse run), and the first pass
# repairs them on the extracted wires; it also takes the clock cells above
# late sinks to SLVT (flow/fix.tcl). Its new wires left one scan input at
# -7.4 ps of hold at FF (u_control.stage_busy), which the second pass
# repairs (three cells new or resized, six nets routed again).
zrwa_bank.final_from = fix2
final_from = $(or $(FINAL_FROM),$($(1).final_from),$(if $(filter zrwa_top,$(call level_of,$(1))),fix2,eco))
build/%/final/final.odb: build/%/$$(call final_from,$$*)/$$(call final_from,$$*).odb flow/final.tcl
	$(call stage_recipe,$*,final)

# GDS: the kit's cells, and at the top the partitions' own GDS
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeram_256x64,$(KIT)/lef/$(macro).lef)
KIT_GDS = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
partition_gds = $(if $(filter zrwa_top,$(call level_of,$(1))),build/zrwa_bank/final/final.gds \
  build/zrwa_merge-$(call revision_of,$(1))/final/final.gds)
build/%/final/final.gds: build/%/final/final.odb flow/gds.py $$(call partition_gds,$$*)
	klayout -zz -rd tech=$(KIT)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(addsuffix .lef,$(call blocks_of,$*))" \
	  -rd gds="$(call partition_gds,$*) $(KIT_GDS)" -rd in_def=$(<D)/final.def -rd top=$(call level_of,$*) \
	  -rd out=$@ -r flow/gds.py > $(@D)/gds.log 2>&1 || { tail $(@D)/gds.log; exit 1; }

# Placed timing at SS, with cell counts, utilization and flavour shares. It
# fails on an unconstrained endpoint, an unconnected supply or a constraint
# that names nothing.
build/%/place/timing.rpt: build/%/place/place.odb flow/report.tcl
	$(call flow_env,$*) OUT=$(@D) STAGE=place openroad -no_splash -exit -log $(@D)/report.log flow/report.tcl > /dev/null
	! grep -E 'WARNING STA-[0-9]+\] .* not found' $(@D)/report.log
	cat $(@D)/summary.txt

# Partition views for the top: abstract LEF and a Liberty model for each
# corner, one session a corner, from the final database (or an earlier
# stage's, for a first look at the top)
ABSTRACT_STAGE ?= final
VIEW_CORNERS ?= ss tt ff
abstract_recipe = mkdir -p $(@D) && for corner in $(VIEW_CORNERS); do \
  $(call flow_env,$(1)) CORNERS=$$corner OUT=$(@D) STAGE=$(ABSTRACT_STAGE) \
  openroad -no_splash -exit -log $(@D)/abstract_$$corner.log flow/abstract.tcl > /dev/null || exit 1; done
build/zrwa_bank/abstract/zrwa_bank.lef: build/zrwa_bank/$(ABSTRACT_STAGE)/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	$(call abstract_recipe,zrwa_bank)
build/zrwa_merge-%/abstract/zrwa_merge.lef: build/zrwa_merge-%/$(ABSTRACT_STAGE)/$(ABSTRACT_STAGE).odb flow/abstract.tcl
	$(call abstract_recipe,zrwa_merge-$*)

# Layout picture of the placed design
picture: build/$(DESIGN)/place/place.png
build/%/place/place.png: build/%/place/place.odb flow/picture.py
	openroad -python -exit flow/picture.py $< $@ 1600 > /dev/null

# Floorplan and scan targets of the placed design
check-floorplan: build/$(DESIGN)/place/place.odb
	openroad -python -exit flow/check_floorplan.py $(DESIGN) $< flow/levels.mk build/$(DESIGN)/synth/reset_sync.txt

# The same check on a copy of the placed bank with planted faults, which it
# must fail, each fault by its own item
check-floorplan-faults: build/zrwa_bank/place/place.odb
	mkdir -p build/flow/faults
	DB=$< OUT=build/flow/faults openroad -no_splash -exit -log build/flow/faults/plant.log \
	  tests/cases/floorplan_faults.tcl > /dev/null
	if openroad -python -exit flow/check_floorplan.py zrwa_bank build/flow/faults/faults.odb flow/levels.mk \
	    build/zrwa_bank/synth/reset_sync.txt > build/flow/faults/check.log 2>&1; then \
	  echo "check_floorplan passed a bank with planted faults"; exit 1; fi
	for item in 'FAIL orientation' 'FAIL keep-out' 'FAIL south pins' 'FAIL scan chain' 'FAIL grid VDD'; do \
	  grep -q "^$$item" build/flow/faults/check.log || { echo "not caught: $$item"; exit 1; }; done
	grep -E '^FAIL|passed' build/flow/faults/check.log

# The floorplan check on a copy of the placed top whose mirrored bank stands
# on the period, off its tracks
check-floorplan-top-faults: build/zrwa_top-$(REVISION)/place/place.odb
	mkdir -p build/flow/faults
	openroad -python -exit tests/cases/top_mirror_fault.py $< build/flow/faults/top.odb > build/flow/faults/top_plant.log 2>&1
	if openroad -python -exit flow/check_floorplan.py zrwa_top-$(REVISION) build/flow/faults/top.odb flow/levels.mk \
	    build/zrwa_top-$(REVISION)/synth/reset_sync.txt > build/flow/faults/top_check.log 2>&1; then \
	  echo "check_floorplan passed a top with a planted fault"; exit 1; fi
	grep '^FAIL origin u_bank_3' build/flow/faults/top_check.log

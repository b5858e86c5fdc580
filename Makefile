SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Pinned: a stage's result depends on its thread count.
THREADS := 8
LANE_SIGNOFF_THREADS := 4
OPENROAD := openroad -no_splash -threads $(THREADS) -exit
YOSYS := yosys
SIGNOFF := signoff

LANE := build/vtx_lane
CHIP := build/vtx_chip
export LANE_BUILD = $(LANE)
export CHIP_BUILD = $(CHIP)
PERIOD_PS := 8333

json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)")).get("$(2)") or []))')
LANE_FILES := $(call json_list,designs/vtx_lane.json,files)
CHIP_FILES := $(call json_list,design.json,files)
CHIP_MACROS := $(filter RM_IHPSG13_%,$(call json_list,design.json,macros))

# A stage reruns when the content of its inputs changes. Its stamp is named by
# a hash of its own inputs and of the stamp before it, so dates never count.
digest = $(firstword $(shell (echo '$(strip $(1))'; cat $(sort $(2)) 2>&1) | sha256sum))
stamp = $(1)/stamps/$(2).$(shell echo '$(3)' | cut -c1-16)
forget = $(if $(wildcard $(2)),,$(shell rm -f $(1)/stamps/$(3).*))

LANE_SETUP := flow/lib/setup.tcl constraints/vtx_lane.sdc
LANE_SYNTH_ID := $(call digest,$(PERIOD_PS) $(LANE_FILES),$(LANE_FILES) flow/synth.tcl designs/vtx_lane.json)
LANE_FLOORPLAN_ID := $(call digest,$(LANE_SYNTH_ID),flow/vtx_lane/floorplan.tcl $(LANE_SETUP))
LANE_PDN_ID := $(call digest,$(LANE_FLOORPLAN_ID),flow/vtx_lane/pdn.tcl $(LANE_SETUP))
LANE_PLACE_ID := $(call digest,$(LANE_PDN_ID),flow/vtx_lane/place.tcl flow/lib/scan_stitch.tcl flow/lib/gate_clusters.tcl $(LANE_SETUP))
LANE_ROUTE_SETUP := flow/vtx_lane/corners.tcl constraints/vtx_lane.sdc
LANE_CTS_ID := $(call digest,$(LANE_PLACE_ID),flow/vtx_lane/cts.tcl flow/lib/gated_tree.tcl $(LANE_ROUTE_SETUP))
LANE_ROUTE_ID := $(call digest,$(LANE_CTS_ID),flow/vtx_lane/route.tcl $(LANE_ROUTE_SETUP))
LANE_FINAL_ID := $(call digest,$(LANE_ROUTE_ID),flow/vtx_lane/finish.tcl flow/lib/stream_gds.py $(LANE_ROUTE_SETUP))

# views from the routed lane, or from the placed one with LANE_VIEW_STAGE=place
LANE_VIEW_STAGE := final
LANE_VIEWS_ID := $(call digest,$(LANE_VIEW_STAGE) $(if $(filter place,$(LANE_VIEW_STAGE)),$(LANE_PLACE_ID),$(LANE_FINAL_ID)),flow/vtx_lane/views.tcl flow/vtx_lane/margins.tcl flow/vtx_lane/check_arcs.py $(LANE_SETUP))

CHIP_SYNTH_ID := $(call digest,$(PERIOD_PS) $(CHIP_FILES) $(CHIP_MACROS),$(CHIP_FILES) flow/synth.tcl design.json)
CHIP_FLOORPLAN_ID := $(call digest,$(CHIP_SYNTH_ID) $(LANE_VIEWS_ID),flow/vtx_chip/floorplan.tcl \
    flow/vtx_chip/libs.tcl flow/vtx_chip/pads.tcl flow/vtx_chip/macros.tcl flow/lib/bondpad_70x70.lef)
CHIP_PDN_ID := $(call digest,$(CHIP_FLOORPLAN_ID),flow/vtx_chip/pdn.tcl)
CHIP_PLACE_ID := $(call digest,$(CHIP_PDN_ID),flow/vtx_chip/place.tcl flow/vtx_chip/libs.tcl \
    flow/lib/scan_stitch.tcl flow/lib/gate_clusters.tcl constraints/func.sdc)
CHIP_ROUTE_SETUP := flow/vtx_chip/corners.tcl constraints/func.sdc
CHIP_CTS_ID := $(call digest,$(CHIP_PLACE_ID),flow/vtx_chip/cts.tcl flow/lib/gated_tree.tcl $(CHIP_ROUTE_SETUP))
CHIP_ROUTE_ID := $(call digest,$(CHIP_CTS_ID),flow/vtx_chip/route.tcl $(CHIP_ROUTE_SETUP))
ECO_ROUNDS := 5
CHIP_ECO_ID := $(call digest,$(CHIP_ROUTE_ID) $(ECO_ROUNDS),flow/vtx_chip/extract.tcl flow/vtx_chip/eco.tcl $(CHIP_ROUTE_SETUP))
CHIP_FINAL_ID := $(call digest,$(CHIP_ECO_ID),flow/vtx_chip/finish.tcl $(CHIP_ROUTE_SETUP))
CHIP_GDS_ID := $(call digest,$(CHIP_FINAL_ID) $(LANE_FINAL_ID),flow/lib/stream_chip_gds.py flow/lib/seal_fill.py \
    flow/lib/bondpad_70x70.lef)

$(call forget,$(LANE),$(LANE)/synth.v,synth)
$(call forget,$(LANE),$(LANE)/floorplan.odb,floorplan)
$(call forget,$(LANE),$(LANE)/pdn.odb,pdn)
$(call forget,$(LANE),$(LANE)/place.odb,place)
$(call forget,$(LANE),$(LANE)/cts.odb,cts)
$(call forget,$(LANE),$(LANE)/route.odb,route)
$(call forget,$(LANE),$(LANE)/final.gds,final)
$(call forget,$(LANE),$(LANE)/vtx_lane.lef,views)
$(call forget,$(CHIP),$(CHIP)/synth.v,synth)
$(call forget,$(CHIP),$(CHIP)/floorplan.odb,floorplan)
$(call forget,$(CHIP),$(CHIP)/pdn.odb,pdn)
$(call forget,$(CHIP),$(CHIP)/place.odb,place)
$(call forget,$(CHIP),$(CHIP)/cts.odb,cts)
$(call forget,$(CHIP),$(CHIP)/route.odb,route)
$(call forget,$(CHIP),$(CHIP)/eco.odb,eco)
$(call forget,$(CHIP),$(CHIP)/final.odb,final)
$(call forget,$(CHIP),$(CHIP)/final.gds,gds)

LANE_SYNTH := $(call stamp,$(LANE),synth,$(LANE_SYNTH_ID))
LANE_FLOORPLAN := $(call stamp,$(LANE),floorplan,$(LANE_FLOORPLAN_ID))
LANE_PDN := $(call stamp,$(LANE),pdn,$(LANE_PDN_ID))
LANE_PLACE := $(call stamp,$(LANE),place,$(LANE_PLACE_ID))
LANE_CTS := $(call stamp,$(LANE),cts,$(LANE_CTS_ID))
LANE_ROUTE := $(call stamp,$(LANE),route,$(LANE_ROUTE_ID))
LANE_FINAL := $(call stamp,$(LANE),final,$(LANE_FINAL_ID))
LANE_VIEWS := $(call stamp,$(LANE),views,$(LANE_VIEWS_ID))
CHIP_SYNTH := $(call stamp,$(CHIP),synth,$(CHIP_SYNTH_ID))
CHIP_FLOORPLAN := $(call stamp,$(CHIP),floorplan,$(CHIP_FLOORPLAN_ID))
CHIP_PDN := $(call stamp,$(CHIP),pdn,$(CHIP_PDN_ID))
CHIP_PLACE := $(call stamp,$(CHIP),place,$(CHIP_PLACE_ID))
CHIP_CTS := $(call stamp,$(CHIP),cts,$(CHIP_CTS_ID))
CHIP_ROUTE := $(call stamp,$(CHIP),route,$(CHIP_ROUTE_ID))
CHIP_ECO := $(call stamp,$(CHIP),eco,$(CHIP_ECO_ID))
CHIP_FINAL := $(call stamp,$(CHIP),final,$(CHIP_FINAL_ID))
CHIP_GDS := $(call stamp,$(CHIP),gds,$(CHIP_GDS_ID))

.PHONY: synth-lane place-lane cts-lane route-lane gds-lane views-lane synth-chip floorplan-chip place-chip cts-chip route-chip eco-chip final-chip gds-chip check-floorplan ci-flow early early-lane early-chip signoff signoff-lane signoff-chip stream-chip stream-eco1 stream-report handoff handoff-check own-checks own-faults bank-proof clean

synth-lane: $(LANE_SYNTH)
place-lane: $(LANE_PLACE)
cts-lane: $(LANE_CTS)
route-lane: $(LANE_ROUTE)
gds-lane: $(LANE_FINAL)
views-lane: $(LANE_VIEWS)
synth-chip: $(CHIP_SYNTH)
floorplan-chip: $(CHIP_FLOORPLAN)
place-chip: $(CHIP_PLACE)
cts-chip: $(CHIP_CTS)
route-chip: $(CHIP_ROUTE)
eco-chip: $(CHIP_ECO)
final-chip: $(CHIP_FINAL)
gds-chip: $(CHIP_GDS)

# a finished stage drops its older stamps and writes its own; each stage's
# start and end go to stage_times.txt of its level
define begin
echo "$(basename $(notdir $@)) start $$(date -u +%FT%TZ)" >> $(dir $@)../stage_times.txt
endef
define finish
rm -f $(dir $@)$(basename $(notdir $@)).*
touch $@
echo "$(basename $(notdir $@)) end $$(date -u +%FT%TZ)" >> $(dir $@)../stage_times.txt
endef

# lane
$(LANE_SYNTH):
	mkdir -p $(LANE)/stamps $(LANE)/logs
	$(begin)
	SYNTH_TOP=vtx_lane SYNTH_OUT=$(LANE) SYNTH_PERIOD_PS=$(PERIOD_PS) SYNTH_FILES="$(LANE_FILES)" \
	    $(YOSYS) -c flow/synth.tcl > $(LANE)/logs/synth.log
	$(finish)

$(LANE_FLOORPLAN): | $(LANE_SYNTH)
	$(begin)
	$(OPENROAD) flow/vtx_lane/floorplan.tcl > $(LANE)/logs/floorplan.log
	$(finish)

$(LANE_PDN): | $(LANE_FLOORPLAN)
	$(begin)
	$(OPENROAD) flow/vtx_lane/pdn.tcl > $(LANE)/logs/pdn.log
	$(finish)

$(LANE_PLACE): | $(LANE_PDN)
	$(begin)
	$(OPENROAD) flow/vtx_lane/place.tcl > $(LANE)/logs/place.log
	$(finish)

$(LANE_CTS): | $(LANE_PLACE)
	$(begin)
	$(OPENROAD) flow/vtx_lane/cts.tcl > $(LANE)/logs/cts.log
	$(finish)

$(LANE_ROUTE): | $(LANE_CTS)
	$(begin)
	$(OPENROAD) flow/vtx_lane/route.tcl > $(LANE)/logs/route.log
	$(finish)

$(LANE_FINAL): | $(LANE_ROUTE)
	$(begin)
	$(OPENROAD) flow/vtx_lane/finish.tcl > $(LANE)/logs/finish.log
	klayout -b -r flow/lib/stream_gds.py -rd in_def=$(LANE)/final.def -rd top=vtx_lane \
	    -rd out=$(LANE)/final.gds > $(LANE)/logs/gds.log
	$(finish)

$(LANE_VIEWS): | $(if $(filter place,$(LANE_VIEW_STAGE)),$(LANE_PLACE),$(LANE_FINAL))
	$(begin)
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) FLOW_CORNER=$$corner $(OPENROAD) flow/vtx_lane/views.tcl > $(LANE)/logs/views_$$corner.log; \
	    LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) FLOW_CORNER=$$corner $(OPENROAD) flow/vtx_lane/margins.tcl > $(LANE)/logs/margins_$$corner.log; \
	    role=$${corner%%_*}; \
	    python3 flow/vtx_lane/check_arcs.py $(LANE)/vtx_lane_$$role.model.lib $(LANE)/vtx_lane_$$role.margins \
	        $(LANE)/vtx_lane_$$role.lib >> $(LANE)/logs/views_$$corner.log; \
	done
	$(finish)

# chip
$(CHIP_SYNTH):
	mkdir -p $(CHIP)/stamps $(CHIP)/logs
	$(begin)
	SYNTH_TOP=vtx_chip SYNTH_OUT=$(CHIP) SYNTH_PERIOD_PS=$(PERIOD_PS) SYNTH_FILES="$(CHIP_FILES)" \
	    SYNTH_MACROS="$(CHIP_MACROS)" SYNTH_BLACKBOXES=vtx_lane \
	    $(YOSYS) -c flow/synth.tcl > $(CHIP)/logs/synth.log
	$(finish)

$(CHIP_FLOORPLAN): | $(CHIP_SYNTH) $(LANE_VIEWS)
	$(begin)
	$(OPENROAD) flow/vtx_chip/floorplan.tcl > $(CHIP)/logs/floorplan.log
	$(finish)

$(CHIP_PDN): | $(CHIP_FLOORPLAN)
	$(begin)
	$(OPENROAD) flow/vtx_chip/pdn.tcl > $(CHIP)/logs/pdn.log
	$(finish)

$(CHIP_PLACE): | $(CHIP_PDN)
	$(begin)
	$(OPENROAD) flow/vtx_chip/place.tcl > $(CHIP)/logs/place.log
	$(finish)

$(CHIP_CTS): | $(CHIP_PLACE)
	$(begin)
	$(OPENROAD) flow/vtx_chip/cts.tcl > $(CHIP)/logs/cts.log
	$(finish)

$(CHIP_ROUTE): | $(CHIP_CTS)
	$(begin)
	$(OPENROAD) flow/vtx_chip/route.tcl > $(CHIP)/logs/route.log
	$(finish)

# ECO rounds: the first on the routed database, and more on the last round's
# while its extracted setup or hold slack is below zero. Every round's result is
# extracted, so a detour that a round's own rerouting makes is seen, and the
# stage fails if the last round still leaves a negative slack.
$(CHIP_ECO): | $(CHIP_ROUTE)
	$(begin)
	ECO_FROM=route $(OPENROAD) flow/vtx_chip/extract.tcl > $(CHIP)/logs/extract.log
	ECO_FROM=route $(OPENROAD) flow/vtx_chip/eco.tcl > $(CHIP)/logs/eco.log
	for round in $$(seq 2 $$(( $(ECO_ROUNDS) + 1 ))); do \
	    rm -f $(CHIP)/reports/eco_slack.txt; \
	    ECO_FROM=eco $(OPENROAD) flow/vtx_chip/extract.tcl > $(CHIP)/logs/extract_$$round.log; \
	    late=0; awk '$$2 < 0 { late = 1 } END { exit NR != 2 ? 2 : late }' $(CHIP)/reports/eco_slack.txt || late=$$?; \
	    if [ $$late -eq 0 ]; then break; fi; \
	    if [ $$late -ne 1 ]; then echo "no slack figures in $(CHIP)/reports/eco_slack.txt"; exit 1; fi; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then \
	        echo "extracted slack still negative after $(ECO_ROUNDS) ECO rounds:"; cat $(CHIP)/reports/eco_slack.txt; exit 1; \
	    fi; \
	    ECO_FROM=eco $(OPENROAD) flow/vtx_chip/eco.tcl > $(CHIP)/logs/eco_$$round.log; \
	done
	$(finish)

$(CHIP_FINAL): | $(CHIP_ECO)
	$(begin)
	$(OPENROAD) flow/vtx_chip/finish.tcl > $(CHIP)/logs/finish.log
	$(finish)

# stream outputs at each corner in a session of its own, which fails on a
# negative slack
stream-chip: $(CHIP_FINAL)
	$(MAKE) --no-print-directory stream-report STREAM_CHIP=$(CHIP)

stream-eco1: $(ECO1_FINAL)
	$(MAKE) --no-print-directory stream-report STREAM_CHIP=$(ECO1)

stream-report:
	for corner in slow fast; do \
	    CHIP_BUILD=$(STREAM_CHIP) FLOW_CORNER=$$corner $(OPENROAD) flow/vtx_chip/stream_report.tcl \
	        > $(STREAM_CHIP)/logs/stream_$$corner.log; \
	done
	awk '$$4 !~ /^[-+]?[0-9.]+$$/ { print "unread line: " $$0; bad = 1 } $$4 < 0 { print "late: " $$0; bad = 1 } \
	    END { if (NR != 36) print "read " NR " slack lines, not 36"; exit bad || NR != 36 }' \
	    $(STREAM_CHIP)/reports/stream_slow.txt $(STREAM_CHIP)/reports/stream_fast.txt
	sort -k4 -n $(STREAM_CHIP)/reports/stream_slow.txt $(STREAM_CHIP)/reports/stream_fast.txt | awk '{ worst[$$1 " " $$2] = worst[$$1 " " $$2] ? worst[$$1 " " $$2] : $$0 } END { for (key in worst) print worst[key] }' | sort

# The bond pads, the seal ring and fill need the kit's KLayout set-up.
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

$(CHIP_GDS): | $(CHIP_FINAL) $(LANE_FINAL)
	$(begin)
	$(KIT_KLAYOUT) -r flow/lib/stream_chip_gds.py -rd in_def=$(CHIP)/final.def -rd top=vtx_chip \
	    -rd out=$(CHIP)/streamed.gds -rd lane_build=$(LANE) > $(CHIP)/logs/gds.log
	$(KIT_KLAYOUT) \
	    -r flow/lib/seal_fill.py -rd input=$(CHIP)/streamed.gds -rd top=vtx_chip \
	    -rd output=$(CHIP)/final.gds > $(CHIP)/logs/seal_fill.log
	$(finish)

# Release 1.4: the frame-loss change as a functional ECO on release 1.3's
# signed chip. The patches go to a copy of the sources, whose synthesis is the
# equivalence reference, and the ECO edits the base chip's final database.
ECO1 := build/vtx_chip_eco1
ECO1_SOURCE := build/eco1
ECO1_PATCHES := eco/frame_loss/rtl.patch eco/frame_loss/bench.patch
ECO1_FILES := $(patsubst rtl/%,$(ECO1_SOURCE)/rtl/%,$(CHIP_FILES))
ECO1_RTL_ID := $(call digest,$(CHIP_FILES),$(CHIP_FILES) eco/frame_loss/rtl.patch)
ECO1_SOURCE_ID := $(call digest,$(ECO1_SOURCE) $(ECO1_RTL_ID),tb/vtx_chip_tb.sv $(wildcard model/*.py) \
    tests/gen_cases.py $(wildcard tests/cases/*.hex) $(ECO1_PATCHES) $(wildcard eco/frame_loss/cases/*.hex) \
    eco/frame_loss/design.json)
ECO1_SYNTH_ID := $(call digest,$(PERIOD_PS) $(ECO1_RTL_ID) $(CHIP_MACROS),flow/synth.tcl)
ECO1_EDIT_ID := $(call digest,$(CHIP_FINAL_ID) $(ECO1_SYNTH_ID),flow/vtx_chip_eco1/edit.tcl \
    flow/vtx_chip_eco1/place.tcl $(CHIP_ROUTE_SETUP))
ECO1_ROUTE_ID := $(call digest,$(ECO1_EDIT_ID) $(ECO_ROUNDS),flow/vtx_chip_eco1/check.tcl \
    flow/vtx_chip_eco1/repair.tcl flow/vtx_chip_eco1/place.tcl flow/vtx_chip/extract.tcl constraints/shift.sdc \
    $(CHIP_ROUTE_SETUP))
ECO1_FINAL_ID := $(call digest,$(ECO1_ROUTE_ID),flow/vtx_chip/finish.tcl $(CHIP_ROUTE_SETUP))
ECO1_GDS_ID := $(call digest,$(ECO1_FINAL_ID) $(LANE_FINAL_ID),flow/lib/stream_chip_gds.py flow/lib/seal_fill.py \
    flow/lib/bondpad_70x70.lef)

$(call forget,$(ECO1),$(ECO1_SOURCE)/design.json,source)
$(call forget,$(ECO1),$(ECO1)/synth.v,synth)
$(call forget,$(ECO1),$(ECO1)/edit.odb,edit)
$(call forget,$(ECO1),$(ECO1)/eco.odb,route)
$(call forget,$(ECO1),$(ECO1)/final.odb,final)
$(call forget,$(ECO1),$(ECO1)/final.gds,gds)

ECO1_SOURCE_STAMP := $(call stamp,$(ECO1),source,$(ECO1_SOURCE_ID))
ECO1_SYNTH := $(call stamp,$(ECO1),synth,$(ECO1_SYNTH_ID))
ECO1_EDIT := $(call stamp,$(ECO1),edit,$(ECO1_EDIT_ID))
ECO1_ROUTE := $(call stamp,$(ECO1),route,$(ECO1_ROUTE_ID))
ECO1_FINAL := $(call stamp,$(ECO1),final,$(ECO1_FINAL_ID))
ECO1_GDS := $(call stamp,$(ECO1),gds,$(ECO1_GDS_ID))

.PHONY: eco1-source synth-eco1 edit-eco1 route-eco1 final-eco1 gds-eco1 report-eco1 early-eco1 signoff-eco1
eco1-source: $(ECO1_SOURCE_STAMP)
synth-eco1: $(ECO1_SYNTH)
edit-eco1: $(ECO1_EDIT)
route-eco1: $(ECO1_ROUTE)
final-eco1: $(ECO1_FINAL)
gds-eco1: $(ECO1_GDS)

# the patched copy: RTL, bench, reference model, case generator and cases
$(ECO1_SOURCE_STAMP):
	mkdir -p $(ECO1)/stamps $(ECO1)/logs
	$(begin)
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb model $(ECO1_SOURCE)/
	cp -r tests/cases tests/gen_cases.py $(ECO1_SOURCE)/tests/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SOURCE) < $$patch; done
	find eco/frame_loss/cases -name "*.hex" -exec cp {} $(ECO1_SOURCE)/tests/cases/ \;
	cp eco/frame_loss/design.json $(ECO1_SOURCE)/design.json
	$(finish)

$(ECO1_SYNTH): | $(ECO1_SOURCE_STAMP)
	$(begin)
	SYNTH_TOP=vtx_chip SYNTH_OUT=$(ECO1) SYNTH_PERIOD_PS=$(PERIOD_PS) SYNTH_FILES="$(ECO1_FILES)" \
	    SYNTH_MACROS="$(CHIP_MACROS)" SYNTH_BLACKBOXES=vtx_lane \
	    $(YOSYS) -c flow/synth.tcl > $(ECO1)/logs/synth.log
	$(finish)

# netlist edit and placement of the new cells on the base chip's final
# database, then the first routing of the touched nets
$(ECO1_EDIT): | $(CHIP_FINAL) $(ECO1_SYNTH)
	$(begin)
	CHIP_BUILD=$(ECO1) ECO1_BASE=$(CHIP) $(OPENROAD) flow/vtx_chip_eco1/edit.tcl > $(ECO1)/logs/edit.log
	$(finish)

# Rounds: extraction in a session of its own, then a check of every repair
# target in func and shift, one session a mode, and a repair with routing where
# one is missed. The stage fails if the last round still misses one.
$(ECO1_ROUTE): | $(ECO1_EDIT)
	$(begin)
	cp $(ECO1)/edit.odb $(ECO1)/eco.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    CHIP_BUILD=$(ECO1) ECO_FROM=eco $(OPENROAD) flow/vtx_chip/extract.tcl > $(ECO1)/logs/extract_$$round.log; \
	    rm -f $(ECO1)/reports/round_$$round.txt; \
	    for mode in func shift; do \
	        CHIP_BUILD=$(ECO1) ECO1_ROUND=$$round ECO1_MODE=$$mode \
	            $(OPENROAD) flow/vtx_chip_eco1/check.tcl > $(ECO1)/logs/check_$${round}_$$mode.log; \
	    done; \
	    missed=0; awk '$$3 !~ /^[-+]?[0-9.]+$$/ { bad = 1 } \
	        ($$2 == "setup" || $$2 == "hold") && $$3 < 0 { late = 1 } \
	        $$2 != "setup" && $$2 != "hold" && $$3 > 0 { late = 1 } \
	        END { exit (bad || NR != 10) ? 2 : late }' $(ECO1)/reports/round_$$round.txt || missed=$$?; \
	    echo "round $$round:"; cat $(ECO1)/reports/round_$$round.txt; \
	    if [ $$missed -eq 0 ]; then break; fi; \
	    if [ $$missed -ne 1 ]; then echo "unread figures in $(ECO1)/reports/round_$$round.txt"; exit 1; fi; \
	    if [ $$round -eq $(ECO_ROUNDS) ]; then echo "a repair target is still missed after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	    CHIP_BUILD=$(ECO1) ECO1_ROUND=$$round $(OPENROAD) flow/vtx_chip_eco1/repair.tcl > $(ECO1)/logs/repair_$$round.log; \
	done
	$(finish)

$(ECO1_FINAL): | $(ECO1_ROUTE)
	$(begin)
	CHIP_BUILD=$(ECO1) $(OPENROAD) flow/vtx_chip/finish.tcl > $(ECO1)/logs/finish.log
	$(finish)

$(ECO1_GDS): | $(ECO1_FINAL) $(LANE_FINAL)
	$(begin)
	$(KIT_KLAYOUT) -r flow/lib/stream_chip_gds.py -rd in_def=$(ECO1)/final.def -rd top=vtx_chip \
	    -rd out=$(ECO1)/streamed.gds -rd lane_build=$(LANE) > $(ECO1)/logs/gds.log
	$(KIT_KLAYOUT) \
	    -r flow/lib/seal_fill.py -rd input=$(ECO1)/streamed.gds -rd top=vtx_chip \
	    -rd output=$(ECO1)/final.gds > $(ECO1)/logs/seal_fill.log
	$(finish)

# every net on a cell that the ECO added: extracted load and slack
report-eco1: $(ECO1_FINAL)
	CHIP_BUILD=$(ECO1) $(OPENROAD) flow/vtx_chip_eco1/report.tcl > $(ECO1)/logs/report.log
	cat $(ECO1)/reports/new_nets.txt

early-eco1: $(ECO1_SYNTH)
	$(SIGNOFF) run signoff/vtx_chip_eco1.toml --early $(ECO1)/synth.v --out build/signoff/vtx_chip_eco1.early

signoff-eco1: $(ECO1_GDS)
	mkdir -p build/signoff
	rc=0; $(SIGNOFF) run -j $(THREADS) signoff/vtx_chip_eco1.toml --out build/signoff/vtx_chip_eco1 || rc=$$?; \
	echo $$rc > build/signoff/vtx_chip_eco1.status

# Release 1.5: the three-lane derivative
include flow/vtx_chip3/rules.mk

# Release 1.5: the frame-end mend on the two-lane part, as a second ECO
include flow/vtx_chip_eco2/rules.mk

# hand-off views of both levels, from their final databases
HANDOFF_OUT ?= build/handoff
HANDOFF_OPENROAD := openroad -no_splash -threads 4 -exit
toml_modes = $(shell python3 -c 'import tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open("$(1)", "rb"))["mode"]))')

# $(call handoff_views,LEVEL,BUILD,CORNERS): netlists and SPEF, and the chip's
# LEF and Liberty
define handoff_views
HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2)/final.odb HANDOFF_OUT=$(HANDOFF_OUT) \
    $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > $(HANDOFF_OUT)/logs/$(1)_abstract.log
for corner in $(3); do \
    HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2)/final.odb HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_CORNER=$$corner \
        $(HANDOFF_OPENROAD) flow/handoff/corner.tcl > $(HANDOFF_OUT)/logs/$(1)_$$corner.log; \
done
endef

# $(call handoff_sdc,LEVEL,BUILD,FOLDER,CORNERS,CONFIG): one SDC for each
# sign-off mode, or for each mode and corner where CORNERS are given. CONFIG
# is signoff/LEVEL.toml unless given, and the files are named after LEVEL.
define handoff_sdc
for mode in $(call toml_modes,$(or $(5),signoff/$(1).toml)); do \
    python3 flow/handoff/sdc_reasons.py flatten --config $(or $(5),signoff/$(1).toml) --mode $$mode \
        --output $(HANDOFF_OUT)/work/$(1)_$$mode.tagged.sdc --reasons $(HANDOFF_OUT)/work/$(1)_$$mode.json; \
    for corner in $(if $(4),$(4),""); do \
        name=$(1)_$$mode$${corner:+_$${corner%%_*}}; \
        HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2)/final.odb HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_MODE=$$mode \
            HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_OUT)/logs/$${name}_sdc.log; \
        python3 flow/handoff/sdc_reasons.py annotate --config $(or $(5),signoff/$(1).toml) --mode $$mode \
            --corner "$$corner" \
            --raw $(HANDOFF_OUT)/work/$$name.raw.sdc --reasons $(HANDOFF_OUT)/work/$(1)_$$mode.json \
            --output $(3)/$$name.sdc; \
    done; \
done
endef

# shipped chip level
HANDOFF_CHIP_LEVEL ?= vtx_chip_eco2
HANDOFF_CHIP ?= build/$(HANDOFF_CHIP_LEVEL)
HANDOFF_CONFIG ?= signoff/$(HANDOFF_CHIP_LEVEL).toml
HANDOFF_SIGNOFF ?= build/signoff/$(HANDOFF_CHIP_LEVEL)
HANDOFF_GDS = $(call chip_stamp,$(HANDOFF_CHIP),GDS)

# The lane's LEF and Liberty are the ones the chip was built and signed off
# with. The lane's SDC needs its SPEF, and the chip's Liberty its func SDC.
# The chip's views keep the name of its top, vtx_chip, at every chip level.
handoff: $(HANDOFF_GDS) $(LANE_VIEWS)
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/vtx_lane $(HANDOFF_OUT)/work $(HANDOFF_OUT)/logs
	cp $(HANDOFF_CHIP)/final.gds $(HANDOFF_OUT)/vtx_chip.gds
	cp $(LANE)/final.gds $(HANDOFF_OUT)/vtx_lane/vtx_lane.gds
	cp $(LANE)/vtx_lane.lef $(LANE)/vtx_lane_slow.lib $(LANE)/vtx_lane_typ.lib $(LANE)/vtx_lane_fast.lib $(HANDOFF_OUT)/vtx_lane/
	$(call handoff_views,vtx_lane,$(LANE),slow_1p08V_125C fast_1p32V_m40C)
	$(call handoff_sdc,vtx_lane,$(LANE),$(HANDOFF_OUT)/vtx_lane,slow_1p08V_125C fast_1p32V_m40C)
	$(call handoff_sdc,vtx_chip,$(HANDOFF_CHIP),$(HANDOFF_OUT),,$(HANDOFF_CONFIG))
	$(call handoff_views,vtx_chip,$(HANDOFF_CHIP),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)

HANDOFF_CHECK_OUT ?= build/handoff_check
handoff-check:
	python3 tests/handoff_check.py --views $(HANDOFF_OUT) --signoff build/signoff --chip-level $(HANDOFF_CHIP_LEVEL) \
	    --chip-config $(HANDOFF_CONFIG) --chip-signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_CHECK_OUT)

# bounded proofs: the bank's spill queue under the crossbar's arrival pattern,
# and six mutants that no pad can see
PROOFS := vtx_hist_bank_credit vtx_mbist_pass vtx_hist_bank_read vtx_lane_parallel \
    vtx_lane_even_slope vtx_lane_distance vtx_lane_hold \
    vtx_station_even_px vtx_track_former_even_slope vtx_pair_sched_even_slope vtx_mbist_pipe_reset
bank-proof:
	for proof in $(PROOFS); do sby -f tests/formal/$$proof.sby -d build/formal/$$proof || exit 1; done

# CI: the lane through placement, then its database checks. read_sdc only
# warns of a name that matches nothing, so its log is searched for that.
ci-flow: $(LANE_PLACE)
	mkdir -p build/ci
	CHECK_DB=$(LANE)/place.odb CHECK_SDC=constraints/vtx_lane.sdc CHECK_OUT=build/ci \
	    $(OPENROAD) flow/lib/ci_checks.tcl > build/ci/vtx_lane.log
	if grep -E "STA-[0-9]+\].*(not found|no valid objects)" build/ci/vtx_lane.log; then exit 1; fi

# the placed chip against its floorplan, pad table and scan targets
check-floorplan: $(CHIP_PLACE)
	python3 tests/check_floorplan.py $(CHIP)/place.def

early: early-lane early-chip

early-lane: $(LANE_PLACE)
	$(SIGNOFF) run signoff/vtx_lane.toml --early $(LANE)/place.odb --out build/signoff/vtx_lane.early

early-chip: $(CHIP_SYNTH)
	$(SIGNOFF) run signoff/vtx_chip.toml --early $(CHIP)/synth.v --out build/signoff/vtx_chip.early

# The command judges the lane and both chip levels, and the project's own
# checks follow on each chip database, each run even where an earlier one
# fails. The last line counts the failures.
OWN_CHECKS := four-state-rtl four-state-gates bist-sim bist-sim-gates scan-shift-lane scan-shift-chip flat-timing \
    lane-views port-skew-lane port-skew-chip sram-path-levels pad-ring min-area clock-tree

# chip level of the own checks, the base chip unless set
OWN_LEVEL ?= vtx_chip
OWN_CHIP ?= build/$(OWN_LEVEL)
OWN_OUT ?= $(if $(filter vtx_chip,$(OWN_LEVEL)),build/own,build/own_$(OWN_LEVEL:vtx_chip_%=%))
OWN_CONFIG ?= signoff/$(OWN_LEVEL).toml
OWN_SIGNOFF ?= build/signoff/$(OWN_LEVEL)
toml_design = $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(1)", "rb"))["design"])')
OWN_DESIGN ?= $(call toml_design,$(OWN_CONFIG))

# The stamps follow the build folder, so that the ECO's folder brings in its
# flow and any other folder the base chip's.
chip_stamp = $(if $(filter $(ECO1),$(1)),$(ECO1_$(2)),$(if $(filter $(ECO2),$(1)),$(ECO2_$(2)),$(if \
    $(filter $(CHIP3),$(1)),$(CHIP3_$(2)),$(CHIP_$(2)))))
OWN_FINAL = $(call chip_stamp,$(OWN_CHIP),FINAL)
OWN_GDS = $(call chip_stamp,$(OWN_CHIP),GDS)
OWN_SOURCE = $(if $(filter $(ECO1_SOURCE)/%,$(OWN_DESIGN)),$(ECO1_SOURCE_STAMP),$(if \
    $(filter $(ECO2_SOURCE)/%,$(OWN_DESIGN)),$(ECO2_SOURCE_STAMP),$(if \
    $(filter $(CHIP3_SOURCE)/%,$(OWN_DESIGN)),$(CHIP3_SOURCE_STAMP))))

.PHONY: own-checks-eco1 own-faults-eco1

# Each level's run writes its exit status, so that make -j2 signoff judges
# the lane while the chip is still in its flow, and every part runs even where
# an earlier one fails.
signoff-lane: $(LANE_VIEWS)
	mkdir -p build/signoff
	rc=0; $(SIGNOFF) run -j $(LANE_SIGNOFF_THREADS) signoff/vtx_lane.toml --out build/signoff/vtx_lane || rc=$$?; \
	echo $$rc > build/signoff/vtx_lane.status

signoff-chip: $(CHIP_GDS)
	mkdir -p build/signoff
	rc=0; $(SIGNOFF) run -j $(THREADS) signoff/vtx_chip.toml --out build/signoff/vtx_chip || rc=$$?; \
	echo $$rc > build/signoff/vtx_chip.status

# The levels that make signoff builds and judges, all five unless set; own
# checks follow on each chip level among them. SIGNOFF OPEN exits 0 as well,
# so each level's verdict is read from its report.
SIGNOFF_LEVELS ?= vtx_lane vtx_chip vtx_chip_eco1 vtx_chip_eco2 vtx_chip3
level_target = $(patsubst vtx_%,%,$(patsubst vtx_chip_%,%,$(1)))
SIGNOFF_CHIPS := $(filter-out vtx_lane,$(SIGNOFF_LEVELS))
signoff: $(foreach level,$(SIGNOFF_LEVELS),signoff-$(call level_target,$(level)))
	failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" build/signoff/$$level/report.json 2>/dev/null || true); \
	    echo "signoff run of $$level: exit $$(cat build/signoff/$$level.status 2>/dev/null || echo none), SIGNOFF $${verdict:-missing}"; \
	    [ "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 ] && [ "$$verdict" = PASS ] || { echo "signoff run of $$level: not passed"; failed=$$((failed + 1)); }; \
	done; \
	for target in $(foreach chip,$(SIGNOFF_CHIPS),own-checks$(if $(filter-out vtx_chip,$(chip)),-$(call level_target,$(chip)))); do \
	    $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_LEVELS) $(SIGNOFF_CHIPS)) parts failed"; \
	[ $$failed -eq 0 ]

own-checks:
	echo "own checks of $(OWN_LEVEL): $(OWN_CHIP), $(OWN_CONFIG), $(OWN_DESIGN), $(OWN_SIGNOFF), into $(OWN_OUT)"
	failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory own-$$check || { echo "--- $$check: FAILED"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

own-checks-eco1:
	$(MAKE) --no-print-directory own-checks OWN_LEVEL=vtx_chip_eco1 OWN_CHIP=$(ECO1) OWN_OUT=build/own_eco1

own-four-state-rtl: $(OWN_SOURCE)
	python3 tests/four_state.py --design $(OWN_DESIGN) --out $(OWN_OUT)/four_state_rtl

own-four-state-gates: $(OWN_FINAL) $(LANE_FINAL)
	python3 tests/four_state.py --design $(OWN_DESIGN) --netlist $(OWN_CHIP)/final.v --lane-netlist $(LANE)/final.v \
	    --out $(OWN_OUT)/four_state_gates

own-bist-sim: $(OWN_SOURCE)
	python3 tests/bist_sim.py --design $(OWN_DESIGN) --out $(OWN_OUT)/bist_sim

own-bist-sim-gates: $(OWN_FINAL) $(LANE_FINAL)
	python3 tests/bist_sim.py --design $(OWN_DESIGN) --netlist $(OWN_CHIP)/final.v --lane-netlist $(LANE)/final.v \
	    --out $(OWN_OUT)/bist_sim_gates

own-scan-shift-lane: $(LANE_FINAL)
	python3 tests/scan_shift.py --level lane --netlist $(LANE)/final.v --out $(OWN_OUT)/scan_shift_lane

own-scan-shift-chip: $(OWN_FINAL) $(LANE_FINAL)
	python3 tests/scan_shift.py --level chip --netlist $(OWN_CHIP)/final.v --lane $(LANE)/final.v \
	    --out $(OWN_OUT)/scan_shift_chip

own-flat-timing: $(OWN_FINAL) $(LANE_FINAL)
	python3 tests/flat_timing.py --chip $(OWN_CHIP) --lane $(LANE) --config $(OWN_CONFIG) --signoff $(OWN_SIGNOFF) \
	    --out $(OWN_OUT)/flat_timing

own-lane-views: $(OWN_FINAL) $(LANE_VIEWS)
	python3 tests/lane_views.py --chip $(OWN_CHIP) --lane $(LANE) --config $(OWN_CONFIG) --out $(OWN_OUT)/lane_views

own-port-skew-lane: $(LANE_FINAL)
	python3 tests/port_skew.py --design vtx_lane --out $(OWN_OUT)/port_skew_lane

own-port-skew-chip: $(OWN_FINAL)
	python3 tests/port_skew.py --design vtx_chip --config $(OWN_CONFIG) --db $(OWN_CHIP)/final.odb \
	    --spef $(OWN_CHIP)/final.spef --out $(OWN_OUT)/port_skew_chip

own-sram-path-levels: $(OWN_FINAL)
	python3 tests/sram_path_levels.py --design $(OWN_DESIGN) --after $(OWN_CHIP)/final.v --middle $(OWN_CHIP)/synth.v \
	    --out $(OWN_OUT)/sram_path_levels

own-clock-tree: $(OWN_FINAL) $(LANE_VIEWS)
	python3 tests/clock_tree.py --db $(OWN_CHIP)/final.odb --spef $(OWN_CHIP)/final_slow.spef --lane-build $(LANE) \
	    --out $(OWN_OUT)/clock_tree

own-pad-ring: $(OWN_FINAL)
	python3 tests/check_floorplan.py $(OWN_CHIP)/final.def --level $(OWN_LEVEL)

# Each own check against a copy of its input with one defect, which it must
# reject. The hand-off check is faulted on the shipped chip level alone,
# since the hand-off folder holds that level's views.
own-faults: $(OWN_FINAL) $(OWN_GDS) $(LANE_FINAL)
	python3 tests/own_faults.py --level $(OWN_LEVEL) --config $(OWN_CONFIG) --design $(OWN_DESIGN) --chip $(OWN_CHIP) \
	    --lane $(LANE) --signoff $(OWN_SIGNOFF) $(if $(filter $(HANDOFF_CHIP_LEVEL),$(OWN_LEVEL)),--views $(HANDOFF_OUT)) \
	    --out $(OWN_OUT)/faults --python $(PYTHON_EXE)

own-faults-eco1:
	$(MAKE) --no-print-directory own-faults OWN_LEVEL=vtx_chip_eco1 OWN_CHIP=$(ECO1) OWN_OUT=build/own_eco1

# a Python with the klayout module
PYTHON_EXE ?= python3
own-min-area: $(OWN_GDS)
	$(PYTHON_EXE) tests/min_area.py $(OWN_CHIP)/final.gds --out $(OWN_OUT)/min_area

clean:
	rm -rf $(LANE) $(CHIP) $(ECO1) $(ECO1_SOURCE) $(ECO2) $(ECO2_SOURCE) $(CHIP3) $(CHIP3_SOURCE) build/ci build/signoff

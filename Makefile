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

.PHONY: synth-lane place-lane cts-lane route-lane gds-lane views-lane synth-chip floorplan-chip place-chip cts-chip route-chip eco-chip final-chip gds-chip check-floorplan ci-flow early early-lane early-chip signoff signoff-lane signoff-chip stream-chip handoff handoff-check own-checks own-faults bank-proof clean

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
	for corner in slow fast; do \
	    FLOW_CORNER=$$corner $(OPENROAD) flow/vtx_chip/stream_report.tcl > $(CHIP)/logs/stream_$$corner.log; \
	done
	awk '$$4 !~ /^[-+]?[0-9.]+$$/ { print "unread line: " $$0; bad = 1 } $$4 < 0 { print "late: " $$0; bad = 1 } \
	    END { if (NR != 36) print "read " NR " slack lines, not 36"; exit bad || NR != 36 }' $(CHIP)/reports/stream_slow.txt $(CHIP)/reports/stream_fast.txt
	sort -k4 -n $(CHIP)/reports/stream_slow.txt $(CHIP)/reports/stream_fast.txt | awk '{ worst[$$1 " " $$2] = worst[$$1 " " $$2] ? worst[$$1 " " $$2] : $$0 } END { for (key in worst) print worst[key] }' | sort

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

# $(call handoff_sdc,LEVEL,BUILD,FOLDER,CORNERS): one SDC for each sign-off
# mode, or for each mode and corner where CORNERS are given
define handoff_sdc
for mode in $(call toml_modes,signoff/$(1).toml); do \
    python3 flow/handoff/sdc_reasons.py flatten --config signoff/$(1).toml --mode $$mode \
        --output $(HANDOFF_OUT)/work/$(1)_$$mode.tagged.sdc --reasons $(HANDOFF_OUT)/work/$(1)_$$mode.json; \
    for corner in $(if $(4),$(4),""); do \
        name=$(1)_$$mode$${corner:+_$${corner%%_*}}; \
        HANDOFF_LEVEL=$(1) HANDOFF_DB=$(2)/final.odb HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_MODE=$$mode \
            HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF_OUT)/logs/$${name}_sdc.log; \
        python3 flow/handoff/sdc_reasons.py annotate --config signoff/$(1).toml --mode $$mode --corner "$$corner" \
            --raw $(HANDOFF_OUT)/work/$$name.raw.sdc --reasons $(HANDOFF_OUT)/work/$(1)_$$mode.json \
            --output $(3)/$$name.sdc; \
    done; \
done
endef

# The lane's LEF and Liberty are the ones the chip was built and signed off
# with. The lane's SDC needs its SPEF, and the chip's Liberty its func SDC.
handoff: $(CHIP_GDS) $(LANE_VIEWS)
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT)/vtx_lane $(HANDOFF_OUT)/work $(HANDOFF_OUT)/logs
	cp $(CHIP)/final.gds $(HANDOFF_OUT)/vtx_chip.gds
	cp $(LANE)/final.gds $(HANDOFF_OUT)/vtx_lane/vtx_lane.gds
	cp $(LANE)/vtx_lane.lef $(LANE)/vtx_lane_slow.lib $(LANE)/vtx_lane_typ.lib $(LANE)/vtx_lane_fast.lib $(HANDOFF_OUT)/vtx_lane/
	$(call handoff_views,vtx_lane,$(LANE),slow_1p08V_125C fast_1p32V_m40C)
	$(call handoff_sdc,vtx_lane,$(LANE),$(HANDOFF_OUT)/vtx_lane,slow_1p08V_125C fast_1p32V_m40C)
	$(call handoff_sdc,vtx_chip,$(CHIP),$(HANDOFF_OUT))
	$(call handoff_views,vtx_chip,$(CHIP),slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C)

HANDOFF_CHECK_OUT ?= build/handoff_check
handoff-check:
	python3 tests/handoff_check.py --views $(HANDOFF_OUT) --signoff build/signoff --out $(HANDOFF_CHECK_OUT)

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

# The command judges both levels, and the project's own checks follow, each
# run even where an earlier one fails. The last line counts the failures.
OWN_CHECKS := four-state-rtl four-state-gates bist-sim bist-sim-gates scan-shift-lane scan-shift-chip flat-timing \
    lane-views port-skew-lane port-skew-chip sram-path-levels pad-ring min-area clock-tree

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

# SIGNOFF OPEN exits 0 as well, so each level's verdict is read from its report
signoff: signoff-lane signoff-chip
	failed=0; \
	for level in vtx_lane vtx_chip; do \
	    verdict=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" build/signoff/$$level/report.json 2>/dev/null); \
	    echo "signoff run of $$level: exit $$(cat build/signoff/$$level.status 2>/dev/null || echo none), SIGNOFF $${verdict:-missing}"; \
	    [ "$$(cat build/signoff/$$level.status 2>/dev/null)" = 0 ] && [ "$$verdict" = PASS ] || { echo "signoff run of $$level: not passed"; failed=$$((failed + 1)); }; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=$$((failed + 1)); \
	echo "signoff: $$failed of 3 parts failed"; \
	[ $$failed -eq 0 ]

own-checks:
	failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory own-$$check || { echo "--- $$check: FAILED"; failed=$$((failed + 1)); }; \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

own-four-state-rtl:
	python3 tests/four_state.py --out build/own/four_state_rtl

own-four-state-gates: $(CHIP_FINAL) $(LANE_FINAL)
	python3 tests/four_state.py --netlist $(CHIP)/final.v --lane-netlist $(LANE)/final.v --out build/own/four_state_gates

own-bist-sim:
	python3 tests/bist_sim.py --out build/own/bist_sim

own-bist-sim-gates: $(CHIP_FINAL) $(LANE_FINAL)
	python3 tests/bist_sim.py --netlist $(CHIP)/final.v --lane-netlist $(LANE)/final.v --out build/own/bist_sim_gates

own-scan-shift-lane: $(LANE_FINAL)
	python3 tests/scan_shift.py --level lane --out build/own/scan_shift_lane

own-scan-shift-chip: $(CHIP_FINAL) $(LANE_FINAL)
	python3 tests/scan_shift.py --level chip --out build/own/scan_shift_chip

own-flat-timing: $(CHIP_FINAL) $(LANE_FINAL)
	python3 tests/flat_timing.py --chip $(CHIP) --lane $(LANE) --out build/own/flat_timing

own-lane-views: $(CHIP_FINAL) $(LANE_VIEWS)
	python3 tests/lane_views.py --chip $(CHIP) --lane $(LANE) --out build/own/lane_views

own-port-skew-lane: $(LANE_FINAL)
	python3 tests/port_skew.py --design vtx_lane --out build/own/port_skew_lane

own-port-skew-chip: $(CHIP_FINAL)
	python3 tests/port_skew.py --design vtx_chip --out build/own/port_skew_chip

own-sram-path-levels: $(CHIP_FINAL)
	python3 tests/sram_path_levels.py --after $(CHIP)/final.v --out build/own/sram_path_levels

own-clock-tree: $(CHIP_FINAL) $(LANE_VIEWS)
	python3 tests/clock_tree.py --db $(CHIP)/final.odb --spef $(CHIP)/final_slow.spef --lane-build $(LANE) \
	    --out build/own/clock_tree

own-pad-ring: $(CHIP_FINAL)
	python3 tests/check_floorplan.py $(CHIP)/final.def

# each own check against a copy of its input with one defect, which it must reject
own-faults: $(CHIP_FINAL) $(CHIP_GDS) $(LANE_FINAL)
	python3 tests/own_faults.py --chip $(CHIP) --lane $(LANE) --out build/own/faults --python $(PYTHON_EXE)

# a Python with the klayout module
PYTHON_EXE ?= python3
own-min-area: $(CHIP_GDS)
	$(PYTHON_EXE) tests/min_area.py $(CHIP)/final.gds --out build/own/min_area

clean:
	rm -rf $(LANE) $(CHIP) build/ci build/signoff

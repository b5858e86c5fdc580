# Release 1.5: vtx_chip3, the three-lane derivative. Its sources are release
# 1.4's (the frame-loss patches on a copy of rtl/, tb/, model/ and the cases)
# with the frame-ready patches after them and LANES set to 3 in the copy's
# package, and the bench takes the derivative's overload and hot bank cases
# in place of the two-lane ones. Its own floorplan, pad and macro scripts lie
# in flow/vtx_chip3/; the later stages run the chip's scripts on its build
# folder, the tree stage with a step of its own after the chip's and the ECO
# through a wrapper of the chip's script. Included by the Makefile, whose
# lane, chip and ECO rules it leaves as they are.
CHIP3 := build/vtx_chip3
CHIP3_SOURCE := build/chip3
CHIP3_LANES := 3
CHIP3_PATCHES := eco/frame_loss/rtl.patch eco/frame_loss/bench.patch eco/frame_ready/rtl.patch \
    eco/frame_ready/bench.patch
CHIP3_FILES := $(patsubst rtl/%,$(CHIP3_SOURCE)/rtl/%,$(CHIP_FILES))
CHIP3_CASES := $(wildcard variants/vtx_chip3/cases/*.hex)
CHIP3_RTL_ID := $(call digest,LANES=$(CHIP3_LANES) $(CHIP_FILES),$(CHIP_FILES) eco/frame_loss/rtl.patch \
    eco/frame_ready/rtl.patch)
CHIP3_SOURCE_ID := $(call digest,$(CHIP3_SOURCE) $(CHIP3_RTL_ID),tb/vtx_chip_tb.sv $(wildcard model/*.py) \
    tests/gen_cases.py $(wildcard tests/cases/*.hex) $(CHIP3_PATCHES) $(wildcard eco/frame_loss/cases/*.hex) \
    $(wildcard variants/vtx_chip3/*.patch) $(CHIP3_CASES) variants/vtx_chip3/design.json flow/vtx_chip3/rules.mk)
CHIP3_SYNTH_ID := $(call digest,$(PERIOD_PS) $(CHIP3_RTL_ID) $(CHIP_MACROS),flow/synth.tcl)
CHIP3_FLOORPLAN_ID := $(call digest,$(CHIP3_SYNTH_ID) $(LANE_VIEWS_ID),flow/vtx_chip3/floorplan.tcl \
    flow/vtx_chip/libs.tcl flow/vtx_chip3/pads.tcl flow/vtx_chip3/macros.tcl flow/vtx_chip/macros.tcl \
    flow/lib/bondpad_70x70.lef)
CHIP3_PDN_ID := $(call digest,$(CHIP3_FLOORPLAN_ID),flow/vtx_chip/pdn.tcl)
CHIP3_PLACE_ID := $(call digest,$(CHIP3_PDN_ID),flow/vtx_chip/place.tcl flow/vtx_chip/libs.tcl \
    flow/lib/scan_stitch.tcl flow/lib/gate_clusters.tcl constraints/func.sdc)
CHIP3_CTS_ID := $(call digest,$(CHIP3_PLACE_ID),flow/vtx_chip3/cts.tcl flow/vtx_chip/cts.tcl flow/lib/gated_tree.tcl \
    $(CHIP_ROUTE_SETUP))
CHIP3_ROUTE_ID := $(call digest,$(CHIP3_CTS_ID),flow/vtx_chip/route.tcl $(CHIP_ROUTE_SETUP))
CHIP3_ECO_ID := $(call digest,$(CHIP3_ROUTE_ID) $(ECO_ROUNDS),flow/vtx_chip/extract.tcl flow/vtx_chip3/eco.tcl \
    flow/vtx_chip/eco.tcl $(CHIP_ROUTE_SETUP))
CHIP3_FINAL_ID := $(call digest,$(CHIP3_ECO_ID),flow/vtx_chip/finish.tcl $(CHIP_ROUTE_SETUP))
CHIP3_GDS_ID := $(call digest,$(CHIP3_FINAL_ID) $(LANE_FINAL_ID),flow/lib/stream_chip_gds.py flow/lib/seal_fill.py \
    flow/lib/bondpad_70x70.lef)

$(call forget,$(CHIP3),$(CHIP3_SOURCE)/design.json,source)
$(call forget,$(CHIP3),$(CHIP3)/synth.v,synth)
$(call forget,$(CHIP3),$(CHIP3)/floorplan.odb,floorplan)
$(call forget,$(CHIP3),$(CHIP3)/pdn.odb,pdn)
$(call forget,$(CHIP3),$(CHIP3)/place.odb,place)
$(call forget,$(CHIP3),$(CHIP3)/cts.odb,cts)
$(call forget,$(CHIP3),$(CHIP3)/route.odb,route)
$(call forget,$(CHIP3),$(CHIP3)/eco.odb,eco)
$(call forget,$(CHIP3),$(CHIP3)/final.odb,final)
$(call forget,$(CHIP3),$(CHIP3)/final.gds,gds)

CHIP3_SOURCE_STAMP := $(call stamp,$(CHIP3),source,$(CHIP3_SOURCE_ID))
CHIP3_SYNTH := $(call stamp,$(CHIP3),synth,$(CHIP3_SYNTH_ID))
CHIP3_FLOORPLAN := $(call stamp,$(CHIP3),floorplan,$(CHIP3_FLOORPLAN_ID))
CHIP3_PDN := $(call stamp,$(CHIP3),pdn,$(CHIP3_PDN_ID))
CHIP3_PLACE := $(call stamp,$(CHIP3),place,$(CHIP3_PLACE_ID))
CHIP3_CTS := $(call stamp,$(CHIP3),cts,$(CHIP3_CTS_ID))
CHIP3_ROUTE := $(call stamp,$(CHIP3),route,$(CHIP3_ROUTE_ID))
CHIP3_ECO := $(call stamp,$(CHIP3),eco,$(CHIP3_ECO_ID))
CHIP3_FINAL := $(call stamp,$(CHIP3),final,$(CHIP3_FINAL_ID))
CHIP3_GDS := $(call stamp,$(CHIP3),gds,$(CHIP3_GDS_ID))

.PHONY: bank-proof-chip3 chip3-source synth-chip3 floorplan-chip3 place-chip3 cts-chip3 route-chip3 eco-chip3 final-chip3 gds-chip3 \
    early-chip3 signoff-chip3 check-floorplan-chip3 stream-chip3 own-checks-chip3 own-faults-chip3
chip3-source: $(CHIP3_SOURCE_STAMP)
synth-chip3: $(CHIP3_SYNTH)
floorplan-chip3: $(CHIP3_FLOORPLAN)
place-chip3: $(CHIP3_PLACE)
cts-chip3: $(CHIP3_CTS)
route-chip3: $(CHIP3_ROUTE)
eco-chip3: $(CHIP3_ECO)
final-chip3: $(CHIP3_FINAL)
gds-chip3: $(CHIP3_GDS)

# the derivative's copy: release 1.4's patched sources and bench, the lane
# count in the copy's package, and the derivative's own overload and hot bank
# cases over the two-lane ones. The ECO's bench patch names the ECO's case
# folder, so the copy's bench is pointed at its own, its one changed line.
$(CHIP3_SOURCE_STAMP):
	mkdir -p $(CHIP3)/stamps $(CHIP3)/logs
	$(begin)
	rm -rf $(CHIP3_SOURCE)
	mkdir -p $(CHIP3_SOURCE)/tests
	cp -r rtl tb model $(CHIP3_SOURCE)/
	cp -r tests/cases tests/gen_cases.py $(CHIP3_SOURCE)/tests/
	for patch in $(CHIP3_PATCHES) $(wildcard variants/vtx_chip3/*.patch); do \
	    patch -p1 -s -d $(CHIP3_SOURCE) < $$patch; \
	done
	sed -i -E 's/^(    localparam int LANES = )2;$$/\1$(CHIP3_LANES);/' $(CHIP3_SOURCE)/rtl/vtx_pkg.sv
	grep -q -x '    localparam int LANES = $(CHIP3_LANES);' $(CHIP3_SOURCE)/rtl/vtx_pkg.sv
	sed -i 's#"build/eco1/tests/cases/"#"$(CHIP3_SOURCE)/tests/cases/"#' $(CHIP3_SOURCE)/tb/vtx_chip_tb.sv
	[ $$(diff tb/vtx_chip_tb.sv $(CHIP3_SOURCE)/tb/vtx_chip_tb.sv | grep -c '$(CHIP3_SOURCE)/tests/cases/') = 1 ]
	find eco/frame_loss/cases -name "*.hex" -exec cp {} $(CHIP3_SOURCE)/tests/cases/ \;
	$(if $(CHIP3_CASES),cp $(CHIP3_CASES) $(CHIP3_SOURCE)/tests/cases/)
	cp variants/vtx_chip3/design.json $(CHIP3_SOURCE)/design.json
	$(finish)

$(CHIP3_SYNTH): | $(CHIP3_SOURCE_STAMP)
	$(begin)
	SYNTH_TOP=vtx_chip SYNTH_OUT=$(CHIP3) SYNTH_PERIOD_PS=$(PERIOD_PS) SYNTH_FILES="$(CHIP3_FILES)" \
	    SYNTH_MACROS="$(CHIP_MACROS)" SYNTH_BLACKBOXES=vtx_lane \
	    $(YOSYS) -c flow/synth.tcl > $(CHIP3)/logs/synth.log
	$(finish)

$(CHIP3_FLOORPLAN): | $(CHIP3_SYNTH) $(LANE_VIEWS)
	$(begin)
	CHIP_BUILD=$(CHIP3) $(OPENROAD) flow/vtx_chip3/floorplan.tcl > $(CHIP3)/logs/floorplan.log
	$(finish)

$(CHIP3_PDN): | $(CHIP3_FLOORPLAN)
	$(begin)
	CHIP_BUILD=$(CHIP3) $(OPENROAD) flow/vtx_chip/pdn.tcl > $(CHIP3)/logs/pdn.log
	$(finish)

$(CHIP3_PLACE): | $(CHIP3_PDN)
	$(begin)
	CHIP_BUILD=$(CHIP3) $(OPENROAD) flow/vtx_chip/place.tcl > $(CHIP3)/logs/place.log
	$(finish)

$(CHIP3_CTS): | $(CHIP3_PLACE)
	$(begin)
	CHIP_BUILD=$(CHIP3) $(OPENROAD) flow/vtx_chip3/cts.tcl > $(CHIP3)/logs/cts.log
	$(finish)

$(CHIP3_ROUTE): | $(CHIP3_CTS)
	$(begin)
	CHIP_BUILD=$(CHIP3) $(OPENROAD) flow/vtx_chip/route.tcl > $(CHIP3)/logs/route.log
	$(finish)

# The chip's ECO rounds, through a wrapper of the chip's ECO script, and its
# GDS, written out again so that the chip's own recipes stay as release 1.4
# built them; CHIP_BUILD is the derivative's folder.
$(CHIP3_ECO): export CHIP_BUILD = $(CHIP3)
$(CHIP3_ECO): | $(CHIP3_ROUTE)
	$(begin)
	ECO_FROM=route $(OPENROAD) flow/vtx_chip/extract.tcl > $(CHIP3)/logs/extract.log
	ECO_FROM=route $(OPENROAD) flow/vtx_chip3/eco.tcl > $(CHIP3)/logs/eco.log
	for round in $$(seq 2 $$(( $(ECO_ROUNDS) + 1 ))); do \
	    rm -f $(CHIP3)/reports/eco_slack.txt; \
	    ECO_FROM=eco $(OPENROAD) flow/vtx_chip/extract.tcl > $(CHIP3)/logs/extract_$$round.log; \
	    late=0; awk '$$2 < 0 { late = 1 } END { exit NR != 2 ? 2 : late }' $(CHIP3)/reports/eco_slack.txt || late=$$?; \
	    if [ $$late -eq 0 ]; then break; fi; \
	    if [ $$late -ne 1 ]; then echo "no slack figures in $(CHIP3)/reports/eco_slack.txt"; exit 1; fi; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then \
	        echo "extracted slack still negative after $(ECO_ROUNDS) ECO rounds:"; cat $(CHIP3)/reports/eco_slack.txt; exit 1; \
	    fi; \
	    ECO_FROM=eco $(OPENROAD) flow/vtx_chip3/eco.tcl > $(CHIP3)/logs/eco_$$round.log; \
	done
	$(finish)

$(CHIP3_FINAL): | $(CHIP3_ECO)
	$(begin)
	CHIP_BUILD=$(CHIP3) $(OPENROAD) flow/vtx_chip/finish.tcl > $(CHIP3)/logs/finish.log
	$(finish)

$(CHIP3_GDS): | $(CHIP3_FINAL) $(LANE_FINAL)
	$(begin)
	$(KIT_KLAYOUT) -r flow/lib/stream_chip_gds.py -rd in_def=$(CHIP3)/final.def -rd top=vtx_chip \
	    -rd out=$(CHIP3)/streamed.gds -rd lane_build=$(LANE) > $(CHIP3)/logs/gds.log
	$(KIT_KLAYOUT) \
	    -r flow/lib/seal_fill.py -rd input=$(CHIP3)/streamed.gds -rd top=vtx_chip \
	    -rd output=$(CHIP3)/final.gds > $(CHIP3)/logs/seal_fill.log
	$(finish)

stream-chip3: $(CHIP3_FINAL)
	$(MAKE) --no-print-directory stream-report STREAM_CHIP=$(CHIP3)

# the placed derivative against its floorplan, pad table and scan targets
check-floorplan-chip3: $(CHIP3_PLACE)
	python3 tests/check_floorplan.py $(CHIP3)/place.def --level vtx_chip3

early-chip3: $(CHIP3_SYNTH)
	$(SIGNOFF) run signoff/vtx_chip3.toml --early $(CHIP3)/synth.v --out build/signoff/vtx_chip3.early

signoff-chip3: $(CHIP3_GDS)
	mkdir -p build/signoff
	rc=0; $(SIGNOFF) run -j $(THREADS) signoff/vtx_chip3.toml --out build/signoff/vtx_chip3 || rc=$$?; \
	echo $$rc > build/signoff/vtx_chip3.status

own-checks-chip3:
	$(MAKE) --no-print-directory own-checks OWN_LEVEL=vtx_chip3 OWN_CHIP=$(CHIP3) OWN_OUT=build/own_chip3

own-faults-chip3:
	$(MAKE) --no-print-directory own-faults OWN_LEVEL=vtx_chip3 OWN_CHIP=$(CHIP3) OWN_OUT=build/own_chip3

# the bounded proofs on the derivative's sources, whose package sets LANES
bank-proof-chip3: $(CHIP3_SOURCE_STAMP)
	mkdir -p build/formal_chip3
	for proof in $(PROOFS); do \
	    sed 's#^rtl/#$(CHIP3_SOURCE)/rtl/#' tests/formal/$$proof.sby > build/formal_chip3/$$proof.sby; \
	    grep -q '^$(CHIP3_SOURCE)/rtl/' build/formal_chip3/$$proof.sby || exit 1; \
	    ! grep -q '^rtl/' build/formal_chip3/$$proof.sby || exit 1; \
	    sby -f build/formal_chip3/$$proof.sby -d build/formal_chip3/$$proof || exit 1; \
	done

# Release 1.5: the frame-end mend as a second functional ECO, on release
# 1.4's signed ECO chip. Its sources are release 1.4's with the frame-ready
# patches applied after the frame-loss ones, and the bench reads its cases
# from its own copy. The ECO edits the first ECO's final database and then
# runs the first ECO's rounds, finish and GDS on its own folder. Included by
# the Makefile, whose lane, chip and first ECO rules it leaves as they are.
ECO2 := build/vtx_chip_eco2
ECO2_SOURCE := build/eco2
ECO2_PATCHES := eco/frame_loss/rtl.patch eco/frame_loss/bench.patch eco/frame_ready/rtl.patch \
    eco/frame_ready/bench.patch
ECO2_FILES := $(patsubst rtl/%,$(ECO2_SOURCE)/rtl/%,$(CHIP_FILES))
ECO2_RTL_ID := $(call digest,$(CHIP_FILES),$(CHIP_FILES) eco/frame_loss/rtl.patch eco/frame_ready/rtl.patch)
ECO2_SOURCE_ID := $(call digest,$(ECO2_SOURCE) $(ECO2_RTL_ID),tb/vtx_chip_tb.sv $(wildcard model/*.py) \
    tests/gen_cases.py $(wildcard tests/cases/*.hex) $(ECO2_PATCHES) $(wildcard eco/frame_loss/cases/*.hex) \
    eco/frame_ready/design.json flow/vtx_chip_eco2/rules.mk)
ECO2_SYNTH_ID := $(call digest,$(PERIOD_PS) $(ECO2_RTL_ID) $(CHIP_MACROS),flow/synth.tcl)
ECO2_EDIT_ID := $(call digest,$(ECO1_FINAL_ID) $(ECO2_SYNTH_ID),flow/vtx_chip_eco2/edit.tcl \
    flow/vtx_chip_eco1/place.tcl $(CHIP_ROUTE_SETUP))
ECO2_ROUTE_ID := $(call digest,$(ECO2_EDIT_ID) $(ECO_ROUNDS),flow/vtx_chip_eco1/check.tcl \
    flow/vtx_chip_eco1/repair.tcl flow/vtx_chip_eco1/place.tcl flow/vtx_chip/extract.tcl constraints/shift.sdc \
    $(CHIP_ROUTE_SETUP))
ECO2_FINAL_ID := $(call digest,$(ECO2_ROUTE_ID),flow/vtx_chip/finish.tcl $(CHIP_ROUTE_SETUP))
ECO2_GDS_ID := $(call digest,$(ECO2_FINAL_ID) $(LANE_FINAL_ID),flow/lib/stream_chip_gds.py flow/lib/seal_fill.py \
    flow/lib/bondpad_70x70.lef)

$(call forget,$(ECO2),$(ECO2_SOURCE)/design.json,source)
$(call forget,$(ECO2),$(ECO2)/synth.v,synth)
$(call forget,$(ECO2),$(ECO2)/edit.odb,edit)
$(call forget,$(ECO2),$(ECO2)/eco.odb,route)
$(call forget,$(ECO2),$(ECO2)/final.odb,final)
$(call forget,$(ECO2),$(ECO2)/final.gds,gds)

ECO2_SOURCE_STAMP := $(call stamp,$(ECO2),source,$(ECO2_SOURCE_ID))
ECO2_SYNTH := $(call stamp,$(ECO2),synth,$(ECO2_SYNTH_ID))
ECO2_EDIT := $(call stamp,$(ECO2),edit,$(ECO2_EDIT_ID))
ECO2_ROUTE := $(call stamp,$(ECO2),route,$(ECO2_ROUTE_ID))
ECO2_FINAL := $(call stamp,$(ECO2),final,$(ECO2_FINAL_ID))
ECO2_GDS := $(call stamp,$(ECO2),gds,$(ECO2_GDS_ID))

.PHONY: eco2-source synth-eco2 edit-eco2 route-eco2 final-eco2 gds-eco2 report-eco2 early-eco2 signoff-eco2 \
    stream-eco2 own-checks-eco2 own-faults-eco2
eco2-source: $(ECO2_SOURCE_STAMP)
synth-eco2: $(ECO2_SYNTH)
edit-eco2: $(ECO2_EDIT)
route-eco2: $(ECO2_ROUTE)
final-eco2: $(ECO2_FINAL)
gds-eco2: $(ECO2_GDS)

# The locked bench patch names the first ECO's case folder, so the copy's
# bench is pointed at its own, on exactly one line.
$(ECO2_SOURCE_STAMP):
	mkdir -p $(ECO2)/stamps $(ECO2)/logs
	$(begin)
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)/tests
	cp -r rtl tb model $(ECO2_SOURCE)/
	cp -r tests/cases tests/gen_cases.py $(ECO2_SOURCE)/tests/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SOURCE) < $$patch; done
	sed -i 's#"build/eco1/tests/cases/"#"$(ECO2_SOURCE)/tests/cases/"#' $(ECO2_SOURCE)/tb/vtx_chip_tb.sv
	[ $$(diff tb/vtx_chip_tb.sv $(ECO2_SOURCE)/tb/vtx_chip_tb.sv | grep -c '$(ECO2_SOURCE)/tests/cases/') = 1 ]
	find eco/frame_loss/cases -name "*.hex" -exec cp {} $(ECO2_SOURCE)/tests/cases/ \;
	cp eco/frame_ready/design.json $(ECO2_SOURCE)/design.json
	$(finish)

$(ECO2_SYNTH): | $(ECO2_SOURCE_STAMP)
	$(begin)
	SYNTH_TOP=vtx_chip SYNTH_OUT=$(ECO2) SYNTH_PERIOD_PS=$(PERIOD_PS) SYNTH_FILES="$(ECO2_FILES)" \
	    SYNTH_MACROS="$(CHIP_MACROS)" SYNTH_BLACKBOXES=vtx_lane \
	    $(YOSYS) -c flow/synth.tcl > $(ECO2)/logs/synth.log
	$(finish)

$(ECO2_EDIT): | $(ECO1_FINAL) $(ECO2_SYNTH)
	$(begin)
	CHIP_BUILD=$(ECO2) ECO2_BASE=$(ECO1) $(OPENROAD) flow/vtx_chip_eco2/edit.tcl > $(ECO2)/logs/edit.log
	$(finish)

# the first ECO's rounds on this folder
$(ECO2_ROUTE): | $(ECO2_EDIT)
	$(begin)
	cp $(ECO2)/edit.odb $(ECO2)/eco.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	    CHIP_BUILD=$(ECO2) ECO_FROM=eco $(OPENROAD) flow/vtx_chip/extract.tcl > $(ECO2)/logs/extract_$$round.log; \
	    rm -f $(ECO2)/reports/round_$$round.txt; \
	    for mode in func shift; do \
	        CHIP_BUILD=$(ECO2) ECO1_ROUND=$$round ECO1_MODE=$$mode \
	            $(OPENROAD) flow/vtx_chip_eco1/check.tcl > $(ECO2)/logs/check_$${round}_$$mode.log; \
	    done; \
	    missed=0; awk '$$3 !~ /^[-+]?[0-9.]+$$/ { bad = 1 } \
	        ($$2 == "setup" || $$2 == "hold") && $$3 < 0 { late = 1 } \
	        $$2 != "setup" && $$2 != "hold" && $$3 > 0 { late = 1 } \
	        END { exit (bad || NR != 10) ? 2 : late }' $(ECO2)/reports/round_$$round.txt || missed=$$?; \
	    echo "round $$round:"; cat $(ECO2)/reports/round_$$round.txt; \
	    if [ $$missed -eq 0 ]; then break; fi; \
	    if [ $$missed -ne 1 ]; then echo "unread figures in $(ECO2)/reports/round_$$round.txt"; exit 1; fi; \
	    if [ $$round -eq $(ECO_ROUNDS) ]; then echo "a repair target is still missed after $(ECO_ROUNDS) rounds"; exit 1; fi; \
	    CHIP_BUILD=$(ECO2) ECO1_ROUND=$$round $(OPENROAD) flow/vtx_chip_eco1/repair.tcl > $(ECO2)/logs/repair_$$round.log; \
	done
	$(finish)

$(ECO2_FINAL): | $(ECO2_ROUTE)
	$(begin)
	CHIP_BUILD=$(ECO2) $(OPENROAD) flow/vtx_chip/finish.tcl > $(ECO2)/logs/finish.log
	$(finish)

$(ECO2_GDS): | $(ECO2_FINAL) $(LANE_FINAL)
	$(begin)
	$(KIT_KLAYOUT) -r flow/lib/stream_chip_gds.py -rd in_def=$(ECO2)/final.def -rd top=vtx_chip \
	    -rd out=$(ECO2)/streamed.gds -rd lane_build=$(LANE) > $(ECO2)/logs/gds.log
	$(KIT_KLAYOUT) \
	    -r flow/lib/seal_fill.py -rd input=$(ECO2)/streamed.gds -rd top=vtx_chip \
	    -rd output=$(ECO2)/final.gds > $(ECO2)/logs/seal_fill.log
	$(finish)

stream-eco2: $(ECO2_FINAL)
	$(MAKE) --no-print-directory stream-report STREAM_CHIP=$(ECO2)

early-eco2: $(ECO2_SYNTH)
	$(SIGNOFF) run signoff/vtx_chip_eco2.toml --early $(ECO2)/synth.v --out build/signoff/vtx_chip_eco2.early

signoff-eco2: $(ECO2_GDS)
	mkdir -p build/signoff
	rc=0; $(SIGNOFF) run -j $(THREADS) signoff/vtx_chip_eco2.toml --out build/signoff/vtx_chip_eco2 || rc=$$?; \
	echo $$rc > build/signoff/vtx_chip_eco2.status

own-checks-eco2:
	$(MAKE) --no-print-directory own-checks OWN_LEVEL=vtx_chip_eco2 OWN_CHIP=$(ECO2) OWN_OUT=build/own_eco2

own-faults-eco2:
	$(MAKE) --no-print-directory own-faults OWN_LEVEL=vtx_chip_eco2 OWN_CHIP=$(ECO2) OWN_OUT=build/own_eco2

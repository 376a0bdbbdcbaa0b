SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export OUT ?= build/flow-out
export NUM_THREADS ?= 8
# Detailed routing repeats exactly at one thread count, so it is pinned apart from the other stages.
ROUTE_THREADS ?= 12
# Detailed routing stops after this many rounds, violations or not (the router's own default is 64). On this tile the
# first five rounds took 2 h 30 min at 12 threads and ended at 296 violations in the lane band (runs/route.rst), so
# 8 rounds bound the run that `make signoff` makes from a clean checkout to one working session.
export ROUTE_END_ITER ?= 8
# The ECO stage repairs the extracted routed tile in rounds, at most ECO_ROUNDS (flow/eco.tcl). ECO_REPAIR = 0 passes
# the routed database on unrepaired, with its misses reported.
export ECO_REPAIR ?= 1
export ECO_ROUNDS ?= 3
# The Vt balance of the routed clock tree (flow/vt_balance.tcl) keeps what it has reached after VT_TIME_LIMIT seconds.
export VT_TIME_LIMIT ?= 2400
# VT_BALANCE = 0 passes the ECO stage's database on unchanged.
export VT_BALANCE ?= 1
export DESIGN_JSON ?= design.json
export SDC ?= constraints/evt_tile.func.sdc
export PDN_TCL ?= flow/pdn.tcl

# SETTINGS BY STAGE
export CLOCK_PERIOD_PS ?= 1111
export CLOCK_GATE_MIN_FLOPS ?= 4
export PLACE_DENSITY ?= 0.60

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export RTL_FILES

LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LOGIC_LIBS := $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
SYNTH_LIBS := $(patsubst $(LIB_DIR)/%.lib.gz,$(OUT)/lib/%.lib,$(LOGIC_LIBS)) $(OUT)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)

.PHONY: synth floorplan pdn place scan tree cts groute fill route eco vt mend final gds signoff place-gate check-floorplan check-floorplan-fails check-ir-hotspots ci clean FORCE
.DELETE_ON_ERROR:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb

place: $(OUT)/4_place.odb
scan: $(OUT)/4_scan.odb
tree: $(OUT)/5_tree.odb
cts: $(OUT)/5_cts.odb
groute: $(OUT)/6_groute.odb
fill: $(OUT)/6_fill.odb
route: $(OUT)/6_route.odb
eco: $(OUT)/6_eco.odb
vt: $(OUT)/6_vt.odb
mend: $(OUT)/6_mend.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds

# The trial netlist is accepted at a placed setup slack of -55 ps or better. The gate is a target of its own, so
# that a placed database that misses it is kept and its paths can be studied.
place-gate: $(OUT)/4_place.odb
	@awk '$$1 == "setup_ps" { found = 1; if ($$2 < -55) { print "Placed setup slack " $$2 " ps misses the -55 ps gate."; failed = 1 } \
	  else print "Placed setup slack " $$2 " ps meets the -55 ps gate." } \
	  END { if (!found) print "No setup slack in the placement report."; exit failed || !found }' $(OUT)/reports/4_place_slack.txt

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, not their dates.
define stamp
$(OUT)/$(1).inputs: FORCE
	@mkdir -p $(OUT)/logs $(OUT)/reports
	@{ md5sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,1_synth,flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES),$(CLOCK_PERIOD_PS) $(CLOCK_GATE_MIN_FLOPS)))
$(eval $(call stamp,2_floorplan,flow/common.tcl flow/floorplan.tcl flow/scan.tcl $(wildcard constraints/*.sdc),$(SDC)))
$(eval $(call stamp,3_pdn,flow/common.tcl flow/grid.tcl $(PDN_TCL),))
$(eval $(call stamp,4_place,flow/common.tcl flow/place.tcl $(wildcard constraints/*.sdc),$(SDC) $(PLACE_DENSITY)))
$(eval $(call stamp,4_scan,flow/common.tcl flow/scan_stitch.tcl,))
$(eval $(call stamp,5_tree,flow/common.tcl flow/scan_repair.tcl flow/clock_balance.tcl flow/groute_repair.tcl flow/layer_rc.tcl flow/route_layers.tcl flow/tree.tcl $(wildcard constraints/*.sdc),$(SDC)))
$(eval $(call stamp,5_cts,flow/common.tcl flow/scan_repair.tcl flow/groute_repair.tcl flow/layer_rc.tcl flow/route_layers.tcl flow/cts.tcl $(wildcard constraints/*.sdc),$(SDC)))
$(eval $(call stamp,6_groute,flow/common.tcl flow/scan_repair.tcl flow/groute_repair.tcl flow/layer_rc.tcl flow/route_layers.tcl flow/groute.tcl $(wildcard constraints/*.sdc),$(SDC)))
$(eval $(call stamp,6_fill,flow/common.tcl flow/scan_repair.tcl flow/layer_rc.tcl flow/fill.tcl $(wildcard constraints/*.sdc),$(SDC)))
$(eval $(call stamp,6_route,flow/common.tcl flow/route.tcl,$(ROUTE_THREADS) $(ROUTE_END_ITER)))
$(eval $(call stamp,6_eco,flow/common.tcl flow/scan_repair.tcl flow/groute_repair.tcl flow/clock_balance.tcl flow/extract.tcl flow/eco.tcl flow/eco_judge.tcl $(wildcard constraints/*.sdc),$(SDC) $(ROUTE_THREADS) $(ROUTE_END_ITER) $(ECO_REPAIR) $(ECO_ROUNDS)))
$(eval $(call stamp,6_vt,flow/common.tcl flow/extract.tcl flow/vt_balance.tcl flow/vt_balance.sh $(wildcard constraints/*.sdc),$(SDC) $(VT_TIME_LIMIT) $(VT_BALANCE)))
$(eval $(call stamp,6_mend,flow/common.tcl flow/mend.tcl,$(ROUTE_THREADS) $(ROUTE_END_ITER)))
$(eval $(call stamp,6_final,flow/common.tcl flow/final.tcl,))
$(eval $(call stamp,6_gds,,$(FLOW_HOME)))

# STAGES
$(OUT)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(OUT)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(OUT)/1_synth.v: $(OUT)/1_synth.inputs $(SYNTH_LIBS)
	yosys -c flow/synth.tcl > $(OUT)/logs/1_synth.log 2>&1 || { tail -20 $(OUT)/logs/1_synth.log; exit 1; }
	@grep "SLVT cells" $(OUT)/logs/1_synth.log

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.inputs $(OUT)/1_synth.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(OUT)/logs/2_floorplan.log
	@cat $(OUT)/reports/2_floorplan.txt

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.inputs $(OUT)/2_floorplan.odb
	$(OPENROAD) flow/grid.tcl 2>&1 | tee $(OUT)/logs/3_pdn.log

$(OUT)/4_place.odb: $(OUT)/4_place.inputs $(OUT)/3_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(OUT)/logs/4_place.log
	@cat $(OUT)/reports/4_place_slack.txt

$(OUT)/4_scan.odb: $(OUT)/4_scan.inputs $(OUT)/4_place.odb
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(OUT)/logs/4_scan.log

$(OUT)/5_tree.odb: $(OUT)/5_tree.inputs $(OUT)/4_scan.odb
	$(OPENROAD) flow/tree.tcl 2>&1 | tee $(OUT)/logs/5_tree.log

$(OUT)/5_cts.odb: $(OUT)/5_cts.inputs $(OUT)/5_tree.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(OUT)/logs/5_cts.log
	@cat $(OUT)/reports/5_cts_slack.txt

$(OUT)/6_groute.odb: $(OUT)/6_groute.inputs $(OUT)/5_cts.odb
	$(OPENROAD) flow/groute.tcl 2>&1 | tee $(OUT)/logs/6_groute.log

$(OUT)/6_fill.odb: $(OUT)/6_fill.inputs $(OUT)/6_groute.odb
	$(OPENROAD) flow/fill.tcl 2>&1 | tee $(OUT)/logs/6_fill.log
	@cat $(OUT)/reports/6_groute_slack.txt

$(OUT)/6_route.odb: $(OUT)/6_route.inputs $(OUT)/6_fill.odb
	NUM_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(OUT)/logs/6_route.log

# The ECO stage repairs what the extracted routed tile misses, and passes it on unchanged when nothing does.
$(OUT)/6_eco.odb: $(OUT)/6_eco.inputs $(OUT)/6_route.odb
	NUM_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco.tcl 2>&1 | tee $(OUT)/logs/6_eco.log
	@cat $(OUT)/reports/6_eco_final.txt

# The clock tree is balanced once more on the extraction of the ECO stage's database, by changing the threshold voltage
# of tree cells, which moves no shape (flow/vt_balance.tcl, run by flow/vt_balance.sh). Setup at SS and hold at FF are
# timed one corner a session before and after, and the stage stops if the balance made either worse than zero or than
# before.
$(OUT)/6_vt.odb: $(OUT)/6_vt.inputs $(OUT)/6_eco.odb
	if [ "$(VT_BALANCE)" = 1 ]; then flow/vt_balance.sh 2>&1 | tee $(OUT)/logs/6_vt_stage.log; else cp $(OUT)/6_eco.odb $@; fi

# Router violations that the routed database kept are mended by routing the nets that cover them again (flow/mend.tcl).
$(OUT)/6_mend.odb: $(OUT)/6_mend.inputs $(OUT)/6_vt.odb
	NUM_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/mend.tcl 2>&1 | tee $(OUT)/logs/6_mend.log

$(OUT)/6_final.odb: $(OUT)/6_final.inputs $(OUT)/6_mend.odb
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(OUT)/logs/6_final.log

# GDS
# The cells' layouts are merged into the routed DEF by the flow's own KLayout script. The SRAMs are abstracts with no
# layout, so their cells stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(OUT)/6_final.gds: $(OUT)/6_gds.inputs $(OUT)/6_final.odb
	@mkdir -p $(OUT)/klayout
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OUT)/klayout/evt_tile.lyt --lef-files $(LEF_FILES) --reference-dir $(OUT) > $(OUT)/logs/6_gds.log 2>&1
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=evt_tile -rd in_def=$(OUT)/6_final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(OUT)/klayout/evt_tile.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(OUT)/logs/6_gds.log 2>&1 || { tail -20 $(OUT)/logs/6_gds.log; exit 1; }

# HAND-OFF VIEWS
# Each view is written in a session of its own, the SDC one mode a session and the timing models one corner a session.
ODB ?= $(OUT)/6_final.odb
VIEWS := $(OUT)/views
MODES := func shift bist

.PHONY: views
views: $(addprefix $(VIEWS)/evt_tile,.lef .pins.txt .spef .v $(MODES:%=.%.sdc) _ss.lib _ff.lib .gds)

# The abstract leaves the reserved M7 tracks open to the chip, so it is written only once no wire of the tile lies on one.
$(VIEWS)/evt_tile.lef $(VIEWS)/evt_tile.pins.txt &: $(ODB) flow/views_lef.tcl scripts/check_m7_reservation.tcl
	@mkdir -p $(VIEWS) $(OUT)/logs
	ODB=$(ODB) $(OPENROAD) scripts/check_m7_reservation.tcl 2>&1 | tee $(OUT)/logs/views_m7.log
	ODB=$(ODB) $(OPENROAD) flow/views_lef.tcl 2>&1 | tee $(OUT)/logs/views_lef.log

$(VIEWS)/evt_tile.spef $(VIEWS)/evt_tile.v &: $(ODB) flow/common.tcl flow/views_spef.tcl
	@mkdir -p $(VIEWS) $(OUT)/logs
	ODB=$(ODB) $(OPENROAD) flow/views_spef.tcl 2>&1 | tee $(OUT)/logs/views_spef.log

$(MODES:%=$(VIEWS)/evt_tile.%.sdc): $(VIEWS)/evt_tile.%.sdc: $(ODB) $(VIEWS)/evt_tile.spef flow/common.tcl \
    flow/views_sdc.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(OUT)/logs
	MODE=$* ODB=$(ODB) $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(OUT)/logs/views_sdc_$*.log

# The models are written from the func integration SDC.
$(VIEWS)/evt_tile_ss.lib $(VIEWS)/evt_tile_ff.lib: $(VIEWS)/evt_tile_%.lib: $(ODB) $(VIEWS)/evt_tile.spef \
    $(VIEWS)/evt_tile.func.sdc flow/common.tcl flow/views_lib.tcl
	@mkdir -p $(OUT)/logs
	CORNER=$* ODB=$(ODB) $(OPENROAD) flow/views_lib.tcl 2>&1 | tee $(OUT)/logs/views_lib_$*.log

$(VIEWS)/evt_tile.gds: $(OUT)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

# CHECKS
check-floorplan: $(OUT)/4_scan.odb
	ODB=$(OUT)/4_scan.odb $(OPENROAD) scripts/check_floorplan.tcl

# A copy of the stitched database with one macro mirrored to MX, one with a forked scan chain, one with every chain
# stitched in name order, one with the die widened off the reserved M7 period and one with a fifth of the core's rows
# cut must each fail.
check-floorplan-fails: $(OUT)/4_scan.odb
	@mkdir -p $(OUT)/cases
	ODB=$(OUT)/4_scan.odb BAD=$(OUT)/cases/core_rows_cut_scan.odb $(OPENROAD) tests/cases/core_rows_cut.tcl
	@if ODB=$(OUT)/cases/core_rows_cut_scan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/cases/core_rows_cut_scan.log 2>&1; then \
	  echo "check_floorplan passed a core cut by a fifth"; exit 1; fi
	@grep "frozen from 53% utilization" $(OUT)/cases/core_rows_cut_scan.log
	ODB=$(OUT)/4_scan.odb BAD=$(OUT)/cases/macro_mx.odb $(OPENROAD) tests/cases/macro_mx.tcl
	@if ODB=$(OUT)/cases/macro_mx.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/cases/macro_mx.log 2>&1; then \
	  echo "check_floorplan passed a macro in MX"; exit 1; fi
	@grep "in MX, only R0 and MY are allowed" $(OUT)/cases/macro_mx.log
	ODB=$(OUT)/4_scan.odb BAD=$(OUT)/cases/scan_fork.odb $(OPENROAD) tests/cases/scan_fork.tcl
	@if ODB=$(OUT)/cases/scan_fork.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/cases/scan_fork.log 2>&1; then \
	  echo "check_floorplan passed a forked scan chain"; exit 1; fi
	@grep "chain forks after" $(OUT)/cases/scan_fork.log
	ODB=$(OUT)/4_scan.odb BAD=$(OUT)/cases/scan_scramble.odb $(OPENROAD) tests/cases/scan_scramble.tcl
	@if ODB=$(OUT)/cases/scan_scramble.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/cases/scan_scramble.log 2>&1; then \
	  echo "check_floorplan passed scan chains stitched across the tile"; exit 1; fi
	@grep "um from flop to flop on average, more than" $(OUT)/cases/scan_scramble.log
	ODB=$(OUT)/4_scan.odb BAD=$(OUT)/cases/die_off_grid.odb $(OPENROAD) tests/cases/die_off_grid.tcl
	@if ODB=$(OUT)/cases/die_off_grid.odb $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/cases/die_off_grid.log 2>&1; then \
	  echo "check_floorplan passed a die width off the reserved M7 period"; exit 1; fi
	@grep "is not a whole number of reserved M7 track periods" $(OUT)/cases/die_off_grid.log
	@test "$$(grep -c '^FAIL' $(OUT)/cases/die_off_grid.log)" -eq 1 || \
	  { echo "check_floorplan failed the widened die on more than its width"; exit 1; }

# ABSTRACT
# The abstract and its pin table against the database they were written from: pins, the reserved M7 tracks, and
# every wire and strap under an obstruction or a pin of its own net.
.PHONY: check-abstract check-abstract-fails check-boundary check-boundary-fails

check-abstract: $(VIEWS)/evt_tile.lef $(VIEWS)/evt_tile.pins.txt
	ODB=$(ODB) LEF=$(VIEWS)/evt_tile.lef PINS=$(VIEWS)/evt_tile.pins.txt $(OPENROAD) scripts/check_abstract.tcl

# Copies of the abstract with an obstruction across a reserved M7 track, with one pin moved along its edge, without
# the M8 obstruction and with a statement that the check does not read must each fail on that fault, and so must a
# missing pin table.
ABSTRACT_CASES := m7_track pin_moved m8_open unparsed

check-abstract-fails: $(VIEWS)/evt_tile.lef $(VIEWS)/evt_tile.pins.txt
	@mkdir -p $(OUT)/cases
	@for case in $(ABSTRACT_CASES); do \
	  python3 -B tests/cases/abstract_edit.py $$case $(VIEWS)/evt_tile.lef $(OUT)/cases/abstract_$$case.lef \
	    'msg_in_data[64]' || exit 1; \
	  if ODB=$(ODB) LEF=$(OUT)/cases/abstract_$$case.lef PINS=$(VIEWS)/evt_tile.pins.txt $(OPENROAD) \
	      scripts/check_abstract.tcl > $(OUT)/cases/abstract_$$case.log 2>&1; then \
	    echo "FAIL check-abstract-fails: check_abstract passed the $$case case"; exit 1; fi; \
	done
	@if ODB=$(ODB) LEF=$(VIEWS)/evt_tile.lef PINS=$(OUT)/cases/no_such.pins.txt $(OPENROAD) scripts/check_abstract.tcl \
	    > $(OUT)/cases/abstract_no_pins.log 2>&1; then \
	  echo "FAIL check-abstract-fails: check_abstract passed without a pin table"; exit 1; fi
	@grep -q "^violation: reserved M7 track at x .* is blocked in the abstract" $(OUT)/cases/abstract_m7_track.log
	@grep -q "^violation: pin msg_in_data\[64\] differs" $(OUT)/cases/abstract_pin_moved.log
	@grep -q "^violation: net V[DS][DS] has M8 metal" $(OUT)/cases/abstract_m8_open.log
	@grep -q "^check_abstract: FAIL, .* is not read by this check: SYMMETRY" $(OUT)/cases/abstract_unparsed.log
	@grep -q "^check_abstract: FAIL, PINS names no file" $(OUT)/cases/abstract_no_pins.log
	@test "$$(grep -c '^violation:' $(OUT)/cases/abstract_m7_track.log)" -eq 1 || \
	  { echo "FAIL check-abstract-fails: the m7_track case failed on more than the blocked track"; exit 1; }
	@test "$$(grep -c '^violation:' $(OUT)/cases/abstract_pin_moved.log)" -eq 1 || \
	  { echo "FAIL check-abstract-fails: the pin_moved case failed on more than the moved pin"; exit 1; }
	@if grep "^violation:" $(OUT)/cases/abstract_m8_open.log | grep -qv "M8 metal\|by layer: M8 [0-9]*$$"; then \
	  echo "FAIL check-abstract-fails: the m8_open case failed on more than M8"; exit 1; fi
	@echo "PASS check-abstract-fails: $(ABSTRACT_CASES) and a missing pin table each failed on its own fault"

# BOUNDARY TIMING
# The SS and FF models against flat timing of the same database and SPEF, each corner in a session of its own. The
# table goes to $(VIEWS)/boundary_timing.rst.
$(VIEWS)/boundary_ss.tsv $(VIEWS)/boundary_ff.tsv: $(VIEWS)/boundary_%.tsv: $(ODB) $(VIEWS)/evt_tile.spef \
    $(VIEWS)/evt_tile.func.sdc flow/common.tcl scripts/boundary_timing.tcl
	@mkdir -p $(OUT)/logs
	CORNER=$* ODB=$(ODB) TABLE=$@ $(OPENROAD) scripts/boundary_timing.tcl 2>&1 | tee $(OUT)/logs/boundary_$*.log

check-boundary: $(VIEWS)/evt_tile_ss.lib $(VIEWS)/evt_tile_ff.lib $(VIEWS)/boundary_ss.tsv $(VIEWS)/boundary_ff.tsv
	python3 -B scripts/boundary_table.py --sdc $(VIEWS)/evt_tile.func.sdc --out $(VIEWS)/boundary_timing.rst \
	  --corner ss $(VIEWS)/evt_tile_ss.lib $(VIEWS)/boundary_ss.tsv --corner ff $(VIEWS)/evt_tile_ff.lib $(VIEWS)/boundary_ff.tsv

# A FF model written with both corners loaded must fail against flat FF timing.
check-boundary-fails: $(VIEWS)/evt_tile_ff.lib $(VIEWS)/boundary_ff.tsv
	@mkdir -p $(OUT)/cases
	ODB=$(ODB) BAD=$(OUT)/cases/evt_tile_ff_two_corners.lib $(OPENROAD) tests/cases/lib_two_corners.tcl
	@if python3 -B scripts/boundary_table.py --sdc $(VIEWS)/evt_tile.func.sdc --out $(OUT)/cases/boundary_two_corners.rst \
	    --corner ff $(OUT)/cases/evt_tile_ff_two_corners.lib $(VIEWS)/boundary_ff.tsv > $(OUT)/cases/boundary_two_corners.log; then \
	  echo "FAIL check-boundary-fails: a FF model written with both corners loaded passed"; exit 1; fi
	@grep -q "^miss: ff: clock_to_output_max of " $(OUT)/cases/boundary_two_corners.log || \
	  { echo "FAIL check-boundary-fails: the two-corner model failed, but not on a clock to output figure"; exit 1; }
	@echo "PASS check-boundary-fails: the two-corner FF model failed, $$(tail -1 $(OUT)/cases/boundary_two_corners.log | sed 's/^boundary_table: FAIL, //')"

# OWN PHYSICAL CHECKS
# Each check reads ODB and ends on one PASS or FAIL line. The clock tree check estimates parasitics from placement
# unless CHECK_SPEF names a SPEF.
CHECK_SPEF ?=

.PHONY: check-utilization check-utilization-fails check-clock-tree check-clock-tree-fails check-vt-mix check-vt-mix-fails \
  check-m7 check-m7-fails check-vt-balance-fails

check-utilization: $(ODB)
	ODB=$(ODB) $(OPENROAD) scripts/check_utilization.tcl

check-clock-tree: $(ODB)
	@status=0; for corner in ss ff; do \
	  CORNER=$$corner ODB=$(ODB) SPEF=$(CHECK_SPEF) $(OPENROAD) scripts/check_clock_tree.tcl || status=1; \
	done; exit $$status

# Hot spots on sign-off's drop maps at virus power (doc/power.rst, Hot spots), so this check runs after sign-off.
IR_MAPS ?= build/signoff/evt_tile/ir
check-ir-hotspots: $(ODB)
	@mkdir -p $(OUT)/ir_hotspots
	ODB=$(ODB) LAYOUT=$(OUT)/ir_hotspots/layout.txt $(OPENROAD) scripts/ir_layout_dump.tcl
	@status=0; for net in VDD VSS; do rail=$$([ $$net = VDD ] && echo 0.7 || echo 0); \
	  python3 scripts/ir_hotspots.py $(IR_MAPS)/$$net.voltage.csv $(OUT)/ir_hotspots/layout.txt --rail $$rail \
	    --png $(OUT)/ir_hotspots/$$net.png --table $(OUT)/ir_hotspots/$$net.csv --require-none $$net || status=1; \
	done; exit $$status

check-vt-mix: $(ODB)
	ODB=$(ODB) $(OPENROAD) scripts/check_vt_mix.tcl

check-m7: $(ODB)
	ODB=$(ODB) $(OPENROAD) scripts/check_m7_reservation.tcl

# BAD INPUTS
# A copy whose core has lost its top fifth of rows must fail on the frozen outline and on the utilization ceiling.
check-utilization-fails: $(ODB)
	@mkdir -p $(OUT)/cases
	ODB=$(ODB) BAD=$(OUT)/cases/core_rows_cut.odb $(OPENROAD) tests/cases/core_rows_cut.tcl
	@if ODB=$(OUT)/cases/core_rows_cut.odb $(OPENROAD) scripts/check_utilization.tcl > $(OUT)/cases/core_rows_cut.log 2>&1; then \
	  echo "check_utilization passed a core cut by a fifth"; exit 1; fi
	@grep "frozen from 53% utilization" $(OUT)/cases/core_rows_cut.log
	@grep "of the core, above 60%" $(OUT)/cases/core_rows_cut.log

# A copy with one lane flop clocked straight from the clk port must fail on register path skew, with that flop in
# the worst setup and the worst hold pair.
check-clock-tree-fails: $(ODB)
	@mkdir -p $(OUT)/cases
	ODB=$(ODB) BAD=$(OUT)/cases/clock_sink_on_root.odb $(OPENROAD) tests/cases/clock_sink_on_root.tcl
	@if CORNER=ss ODB=$(OUT)/cases/clock_sink_on_root.odb SPEF= $(OPENROAD) scripts/check_clock_tree.tcl \
	    > $(OUT)/cases/clock_sink_on_root.log 2>&1; then \
	  echo "check_clock_tree passed a flop clocked from the port"; exit 1; fi
	@grep "clk has .* ps of setup skew on a register path at SS, above 25 ps" $(OUT)/cases/clock_sink_on_root.log
	@grep "^clk  *setup  *skew .*g_lane\\[0\\]\\." $(OUT)/cases/clock_sink_on_root.log
	@grep "^clk  *hold  *skew .*g_lane\\[0\\]\\." $(OUT)/cases/clock_sink_on_root.log

# A copy with every cell that has an SLVT twin swapped to it must fail on the SLVT cap.
check-vt-mix-fails: $(ODB)
	@mkdir -p $(OUT)/cases
	ODB=$(ODB) BAD=$(OUT)/cases/vt_all_slvt.odb $(OPENROAD) tests/cases/vt_all_slvt.tcl
	@if ODB=$(OUT)/cases/vt_all_slvt.odb $(OPENROAD) scripts/check_vt_mix.tcl > $(OUT)/cases/vt_all_slvt.log 2>&1; then \
	  echo "check_vt_mix passed a tile of SLVT cells"; exit 1; fi
	@grep "SLVT is .* of the standard cells, above 32%" $(OUT)/cases/vt_all_slvt.log

# A copy of the Vt balance's result with the capture side of the worst FF hold path changed to RVT must stop the stage's
# timing of its result on hold at FF.
check-vt-balance-fails: $(OUT)/6_vt.odb
	@mkdir -p $(OUT)/cases
	ODB=$(OUT)/6_vt.odb SPEF=$(OUT)/6_vt.spef BAD=$(OUT)/cases/vt_hold_break.odb $(OPENROAD) tests/cases/vt_hold_break.tcl
	@if VT_VERIFY=ff VT_VERIFY_TAG=out VT_VERIFY_DB=$(OUT)/cases/vt_hold_break.odb VT_SPEF=$(OUT)/6_vt.spef \
	    $(OPENROAD) flow/vt_balance.tcl > $(OUT)/cases/vt_hold_break.log 2>&1; then \
	  echo "the Vt balance's timing passed a hold path delayed on its capture side"; exit 1; fi
	@grep "FLW-0164.*Hold at FF is .* after the Vt balance" $(OUT)/cases/vt_hold_break.log

# A copy with a new net drawn up a reserved M7 track and on to M8 must fail on both.
check-m7-fails: $(ODB)
	@mkdir -p $(OUT)/cases
	ODB=$(ODB) BAD=$(OUT)/cases/m7_reserved_wire.odb $(OPENROAD) tests/cases/m7_reserved_wire.tcl
	@if ODB=$(OUT)/cases/m7_reserved_wire.odb $(OPENROAD) scripts/check_m7_reservation.tcl \
	    > $(OUT)/cases/m7_reserved_wire.log 2>&1; then \
	  echo "check_m7_reservation passed a wire on a reserved track"; exit 1; fi
	@grep "net bad_m7_wire has M7 metal .* on the reserved track" $(OUT)/cases/m7_reserved_wire.log
	@grep "net bad_m7_wire has metal on M8" $(OUT)/cases/m7_reserved_wire.log

# GATE-LEVEL SIMULATION
# Icarus runs on a netlist written by OpenROAD (no supply pins) with the kit's cell models and the project's macro
# models. Each check prints one PASS or FAIL line and fails on a missing file or a time-out.
NETLIST ?= $(OUT)/6_final.v
SCAN_CHAINS ?= $(OUT)/reports/scan_chains.tsv
GLS := build/gls
GLS_CELLS := $(GLS)/asap7_cells.v
GLS_SIM := scripts/gls_sim.sh

.PHONY: check-scan-flush check-scan-flush-fails check-reset-x check-reset-x-fails check-bist-gls check-bist-gls-fails

$(GLS_CELLS): scripts/gls_cells.sh
	scripts/gls_cells.sh $@

$(GLS)/rtl.v: scripts/gls_elaborate.sh $(RTL_FILES)
	scripts/gls_elaborate.sh $@ $(RTL_FILES)

# SCAN FLUSH
check-scan-flush: $(GLS_CELLS)
	$(GLS_SIM) scan_flush scan_flush_tb 900 $(NETLIST) +chains=$(SCAN_CHAINS)

# A copy of the netlist with the scan inputs of two flops of chain 5 swapped must fail on chain 5.
check-scan-flush-fails: $(GLS_CELLS)
	@mkdir -p $(GLS)/cases
	python3 -B tests/cases/scan_si_swap.py $(NETLIST) $(SCAN_CHAINS) 5 $(GLS)/cases/scan_si_swap.v
	@if $(GLS_SIM) scan_flush_swapped scan_flush_tb 900 $(GLS)/cases/scan_si_swap.v +chains=$(SCAN_CHAINS); then \
	  echo "FAIL check-scan-flush-fails: the flush passed a chain with two scan inputs swapped"; exit 1; fi
	@grep -q "^FAIL scan_flush: chain 5 " $(GLS)/scan_flush_swapped.log || \
	  { echo "FAIL check-scan-flush-fails: the flush failed, but not on chain 5"; exit 1; }
	@echo "PASS check-scan-flush-fails: $$(grep '^FAIL scan_flush: chain 5 ' $(GLS)/scan_flush_swapped.log | sed 's/^FAIL scan_flush: //')"

# RESET X
check-reset-x: $(GLS_CELLS) $(GLS)/rtl.v
	$(GLS_SIM) reset_x_rtl reset_x_tb 300 $(GLS)/rtl.v
	$(GLS_SIM) reset_x reset_x_tb 600 $(NETLIST)

# The RTL without the reset of axi_bvalid's flop, a netlist whose mem_req_valid flop has no reset, an RTL whose msg_out
# offers a flit from reset and one whose TAP does not capture IDCODE must each fail.
check-reset-x-fails: $(GLS_CELLS)
	@mkdir -p $(GLS)/cases
	python3 -B tests/cases/cfg_bvalid_noreset.py rtl/evt_cfg.sv $(GLS)/cases/evt_cfg.sv
	scripts/gls_elaborate.sh $(GLS)/cases/rtl_bvalid_noreset.v $(subst rtl/evt_cfg.sv,$(GLS)/cases/evt_cfg.sv,$(RTL_FILES))
	@if $(GLS_SIM) reset_x_rtl_noreset reset_x_tb 300 $(GLS)/cases/rtl_bvalid_noreset.v; then \
	  echo "FAIL check-reset-x-fails: the check passed the RTL without the reset of axi_bvalid"; exit 1; fi
	@grep -q "^FAIL reset_x: axi_bvalid unknown" $(GLS)/reset_x_rtl_noreset.log || \
	  { echo "FAIL check-reset-x-fails: the RTL case failed, but not on axi_bvalid"; exit 1; }
	python3 -B tests/cases/output_unreset.py $(NETLIST) mem_req_valid $(GLS)/cases/output_unreset.v
	@if $(GLS_SIM) reset_x_noreset reset_x_tb 600 $(GLS)/cases/output_unreset.v; then \
	  echo "FAIL check-reset-x-fails: the check passed a netlist whose mem_req_valid flop has no reset"; exit 1; fi
	@grep -q "^FAIL reset_x: mem_req_valid unknown" $(GLS)/reset_x_noreset.log || \
	  { echo "FAIL check-reset-x-fails: the netlist case failed, but not on mem_req_valid"; exit 1; }
	python3 -B tests/cases/egress_offer_at_reset.py rtl/evt_egress.sv $(GLS)/cases/evt_egress.sv
	scripts/gls_elaborate.sh $(GLS)/cases/rtl_egress_offer.v $(subst rtl/evt_egress.sv,$(GLS)/cases/evt_egress.sv,$(RTL_FILES))
	@if $(GLS_SIM) reset_x_egress_offer reset_x_tb 300 $(GLS)/cases/rtl_egress_offer.v; then \
	  echo "FAIL check-reset-x-fails: the check passed the RTL whose msg_out offers a flit from reset"; exit 1; fi
	@grep -q "^FAIL reset_x: msg_out_valid not 0" $(GLS)/reset_x_egress_offer.log || \
	  { echo "FAIL check-reset-x-fails: the egress case failed, but not on msg_out_valid"; exit 1; }
	python3 -B tests/cases/tap_idcode_uncaptured.py rtl/evt_tap.sv $(GLS)/cases/evt_tap.sv
	scripts/gls_elaborate.sh $(GLS)/cases/rtl_idcode_uncaptured.v $(subst rtl/evt_tap.sv,$(GLS)/cases/evt_tap.sv,$(RTL_FILES))
	@if $(GLS_SIM) reset_x_idcode reset_x_tb 300 $(GLS)/cases/rtl_idcode_uncaptured.v; then \
	  echo "FAIL check-reset-x-fails: the check passed the RTL whose TAP does not capture IDCODE"; exit 1; fi
	@grep -q "^FAIL reset_x: tdo is x in Shift-DR" $(GLS)/reset_x_idcode.log || \
	  { echo "FAIL check-reset-x-fails: the TAP case failed, but not on tdo"; exit 1; }
	@echo "PASS check-reset-x-fails: axi_bvalid X in the RTL case, mem_req_valid X in the netlist case, msg_out_valid offered from reset, tdo X in Shift-DR"

# MEMORY BIST THROUGH THE TAP
check-bist-gls: $(GLS_CELLS)
	$(GLS_SIM) bist bist_tb 600 $(NETLIST)

# A stuck-at cell in scratchpad bank 1 must fail that macro alone.
check-bist-gls-fails: $(GLS_CELLS)
	@if $(GLS_SIM) bist_stuck bist_tb 600 $(NETLIST) $$(cat tests/cases/bist_stuck_bank1.args); then \
	  echo "FAIL check-bist-gls-fails: BIST passed with a stuck-at cell in scratchpad bank 1"; exit 1; fi
	@grep -q "^FAIL bist_gls: 13 of 14 macros passed, .*failed macros 13$$" $(GLS)/bist_stuck.log || \
	  { echo "FAIL check-bist-gls-fails: BIST failed, but not on scratchpad bank 1 alone"; exit 1; }
	@echo "PASS check-bist-gls-fails: $$(grep '^FAIL bist_gls: 13 of 14' $(GLS)/bist_stuck.log | sed 's/^FAIL bist_gls: //')"

# MEMORY BIST WITH BACK-ANNOTATED DELAYS
# The same bench at one corner (CORNER = ss or ff) with the SDF of that corner, written by OpenROAD from ODB and SPEF,
# or from placement parasitics when SPEF is empty. SDF names a ready SDF instead. NETLIST must be written from the
# same database. The models and the SDF are remade on every run, so that no result comes from another netlist.
CORNER ?= ss
SPEF ?= $(VIEWS)/evt_tile.spef
SDF ?=
BIST_SDF_SECONDS ?= 7200
GLS_TIMED := $(GLS)/timed
GLS_SDF_SIM := GLS=$(GLS) scripts/gls_sdf_sim.sh
RAW_SDF = $(or $(SDF),$(GLS_TIMED)/raw_$(CORNER).sdf)

.PHONY: bist-sdf-models check-bist-sdf check-bist-sdf-fails

bist-sdf-models:
	@test "$(CORNER)" = ss -o "$(CORNER)" = ff || { echo "FAIL bist-sdf-models: CORNER must be ss or ff"; exit 1; }
	@for file in $(NETLIST) $(if $(SDF),$(SDF),$(ODB) $(SPEF)); do \
	  test -f $$file || { echo "FAIL bist-sdf-models: missing $$file"; exit 1; }; done
	@mkdir -p $(GLS_TIMED)
	$(if $(SDF),,CORNER=$(CORNER) ODB=$(ODB) SPEF=$(SPEF) SDF=$(RAW_SDF) $(OPENROAD) scripts/gls_sdf.tcl \
	  > $(GLS_TIMED)/raw_$(CORNER).log 2>&1 || { tail -n 20 $(GLS_TIMED)/raw_$(CORNER).log; exit 1; })
	python3 -B scripts/gls_timed_models.py --corner $(CORNER) --sdf $(RAW_SDF) --netlist $(NETLIST) \
	  --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --macro-models tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv \
	  --out-netlist $(GLS_TIMED)/evt_tile_$(CORNER).v --out-cells $(GLS_TIMED)/cells_$(CORNER).v \
	  --out-macros $(GLS_TIMED)/macros_$(CORNER).v

check-bist-sdf: bist-sdf-models
	$(GLS_SDF_SIM) bist_sdf_$(CORNER) $(CORNER) $(BIST_SDF_SECONDS) $(GLS_TIMED)/evt_tile_$(CORNER).v

# A stuck-at cell in scratchpad bank 1 must fail that macro alone, with delays as without. A copy of the netlist whose
# BIST address flop asks 1.2 ns of setup on D must fail on setup violations at that flop alone.
check-bist-sdf-fails: bist-sdf-models
	@if $(GLS_SDF_SIM) bist_sdf_stuck_$(CORNER) $(CORNER) $(BIST_SDF_SECONDS) $(GLS_TIMED)/evt_tile_$(CORNER).v \
	    $$(cat tests/cases/bist_stuck_bank1.args); then \
	  echo "FAIL check-bist-sdf-fails: BIST passed at $(CORNER) with a stuck-at cell in scratchpad bank 1"; exit 1; fi
	@grep -q "^FAIL bist_gls: 13 of 14 macros passed, .*failed macros 13$$" $(GLS)/bist_sdf_stuck_$(CORNER).log || \
	  { echo "FAIL check-bist-sdf-fails: BIST failed at $(CORNER), but not on scratchpad bank 1 alone"; exit 1; }
	@mkdir -p $(GLS)/cases
	python3 -B tests/cases/sdf_setup_limit.py $(GLS_TIMED)/evt_tile_$(CORNER).v 'u_mbist/address[0]' \
	  $(GLS)/cases/sdf_setup_limit_$(CORNER).v
	@if $(GLS_SDF_SIM) bist_sdf_setup_$(CORNER) $(CORNER) $(BIST_SDF_SECONDS) $(GLS)/cases/sdf_setup_limit_$(CORNER).v; then \
	  echo "FAIL check-bist-sdf-fails: BIST passed at $(CORNER) with 1.2 ns of setup asked on u_mbist/address[0]"; exit 1; fi
	@grep -q "^NOTE timing: setup of D .*u_mbist/address\[0\]" $(GLS)/bist_sdf_setup_$(CORNER).log && \
	  ! grep "^NOTE timing: " $(GLS)/bist_sdf_setup_$(CORNER).log | grep -qv "u_mbist/address\[0\]" || \
	  { echo "FAIL check-bist-sdf-fails: the setup case at $(CORNER) did not fail on u_mbist/address[0] alone"; exit 1; }
	@echo "PASS check-bist-sdf-fails: $(CORNER), $$(grep '^FAIL bist_gls: 13 of 14' $(GLS)/bist_sdf_stuck_$(CORNER).log | \
	  sed 's/^FAIL bist_gls: //'); $$(grep '^FAIL bist_gls: .* violations' $(GLS)/bist_sdf_setup_$(CORNER).log | \
	  sed 's/^FAIL bist_gls: //') at u_mbist/address[0]"

ci:
	scripts/ci.sh

# SIGN-OFF
# Builds the tile from the RTL to GDS and the hand-off views, then runs the sign-off command and the project's own
# checks. Every check runs even after one fails.
signoff: $(OUT)/6_final.gds
	$(MAKE) -j4 views
	scripts/signoff.sh

clean:
	rm -rf $(OUT)

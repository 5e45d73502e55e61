# ----------------------------------------------------------------------------
# Makefile : lane and top builds, checks and early sign-off
# ----------------------------------------------------------------------------
# The commands of synthesis, layout and equivalence stand in tools/flow.mk.
include tools/flow.mk

.PHONY: all synth lane top-synth check-floorplan equivalence early early-lane early-top ci clean

all: lane top-synth

synth: $(LANE_NETLIST) $(TOP_NETLIST)

# Lane through global placement, with its drop at the feed points and a picture
lane: $(LANE_DIR)/4_place.odb $(LANE_DIR)/reports/ir_VDD.csv $(LANE_DIR)/4_place.png

top-synth: $(TOP_NETLIST)

check-floorplan: $(LANE_DIR)/reports/check_floorplan.txt
	cat $<

equivalence: $(LANE_DIR)/equivalence/report.json

# ----------------------------------------------------------------------------
# Early sign-off: constraints and taps of each level
# ----------------------------------------------------------------------------
early: early-lane early-top

early-lane: $(LANE_DIR)/4_place.odb
	signoff run signoff/buc_lane.toml --early $(LANE_DIR)/4_place.def

early-top: $(TOP_NETLIST)
	signoff run signoff/buc.toml --early $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Continuous integration: the lane through global placement and its checks
# ----------------------------------------------------------------------------
ci: lane check-floorplan equivalence early

clean:
	rm -rf $(LANE_DIR) $(TOP_DIR) $(BUILD)/flow/sources.f

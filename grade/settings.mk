# Wadena-BPU 1.25 GHz grade settings

# Every name here starts with GRADE_, because the release 1.0 stages take their settings by
# prefix. The stage settings below are set only in a grade build (make GRADE=1250).
GRADE_DIR := build/grade
GRADE_SRC := $(GRADE_DIR)/src

# Patches of the copy
# The copy takes release 1.1's patches, then the grade's, then the fixes of release 1.3. The fixes'
# base-clock description is a patched copy of the grade's.
FREEZE_PATCHES := eco/freeze/rtl.patch eco/freeze/model.patch eco/freeze/tb.patch eco/freeze/design.patch
FREEZE_RELEASED := design.json $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv))
GRADE_PATCHES := eco/grade/design.patch eco/grade/tb.patch eco/fixes/rtl.patch eco/fixes/model.patch eco/fixes/tb.patch \
    eco/fixes/design.patch
GRADE_BASE_CLOCK_PATCH := eco/fixes/design_1175.patch
GRADE_SDC_FUNC := grade/wadena_bpu_1250_func.sdc
GRADE_SDC_SHIFT := grade/wadena_bpu_1250_shift.sdc
GRADE_REVS := a b

# Both revisions build side by side, each at this thread count, at which a rebuild repeats.
GRADE_THREADS := 7

# Release 1.0's netlist area at scan size, from its floorplan record
# The floorplan sizes the outline from it, so that the grade keeps release 1.0's outline.
GRADE_OUTLINE_CELL_AREA := 5770.8

# Standard-cell area that the grade's netlist may add to release 1.0's (um2)
# Revision B stands at 65.20% of its 25,247 um2 core against a band top of 65.5%.
GRADE_AREA_BUDGET := 75

ifneq ($(GRADE),)
ifneq ($(GRADE),1250)
$(error GRADE must be 1250, the only speed grade)
endif

# Grade build
THREADS := $(GRADE_THREADS)
BUILD := $(GRADE_DIR)
NETLIST := $(GRADE_DIR)/synth/wadena_bpu.v
SDC_FUNC := $(GRADE_SDC_FUNC)
SDC_SHIFT := $(GRADE_SDC_SHIFT)
STAMPS := $(GRADE_DIR)/stamps
NAME_SUFFIX := _1250
export FLOOR_CELL_AREA := $(GRADE_OUTLINE_CELL_AREA)

# Clock skew
# A stage between the tree and routing brings the clk registers into a window about their
# median arrival at SS, on the placed estimate. The window is 15 ps, not the target's 25 ps,
# because the routed wires move single leaves by up to 7 ps against that estimate.
GRADE_ROUTE_INPUT := 6_skew
export GRADE_SKEW_EARLY_PS := 8
export GRADE_SKEW_LATE_PS := 7
export GRADE_SKEW_PASSES := 2
export GRADE_SKEW_LEAF_SIZES := $(CTS_BUFFERS)
export GRADE_SKEW_DELAY_CELLS := BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Slew at the delayed registers' clock pins, 15 ps under the limit
# With 50 ps here, revision A's routed layout reached 53.2 ps of register clock slew.
export GRADE_SKEW_SLEW_PS := 45
SETTINGS_clock_skew := $(filter GRADE_SKEW_%,$(.VARIABLES))

# Routing
# Revision B's first run kept one M3 overflow in the halo below the south-east corner of table 10's
# high macro (x = 164.3 um, y = 51.3 um), where 21 nets climb from the row gap to the tile channel
# against 20 tracks. Four of them join logic within 3 um of that gcell, but the 1.14 um reach of
# the spreading took only the 12 cells of the halo. Twice that reach takes the 60 cells around
# it, and more rounds give the spreading room to settle.
ROUTE_SPREAD_REACH := 2.28
ROUTE_SPREAD_ROUNDS := 5

# Revision B
# B's south band holds the same update input registers and count logic as A's on 16 um less
# width, and carries the read data of the south tile row west to the selection logic. With release
# 1.3's netlist, B's global route kept 4 to 6 overflow markers in the band at x = 128.4 um, one M2
# or M4 track over on five gcell rows across its height. One more row of band (3.51 um) left none
# there. The corner of table 10 then kept one or two markers on M3, one track over, which M3 with
# 10% of its tracks and M5 with 15% held back for the detailed router left out. Two more rows
# (3.78 um) also routed clean, but with about 200 more buffers than the 3.24 um band, which took
# B just over its utilization band. Revision A keeps release 1.2's settings, under which it routes
# without overflow.
FLOOR_SOUTH_BAND_B := 3.51
ROUTE_LAYER_ADJUSTMENTS_B := M2 0.2 M3 0.1 M4 0.1 M5 0.15 M6 0 M7 0.2
$(GRADE_DIR)/b/1_floorplan.odb: private export FLOOR_SOUTH_BAND = $(FLOOR_SOUTH_BAND_B)
$(GRADE_DIR)/b/7_route.odb $(GRADE_DIR)/b/8_eco.odb $(GRADE_DIR)/b/wadena_bpu_b_placed.png \
    $(GRADE_DIR)/b/wadena_bpu_b_congestion.png: private export ROUTE_LAYER_ADJUSTMENTS = $(ROUTE_LAYER_ADJUSTMENTS_B)
endif

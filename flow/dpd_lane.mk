# SYNTHESIS
dpd_lane_TOP             := dpd_lane
dpd_lane_RTL_FILES       := rtl/dpd_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
dpd_lane_BLACKBOXES      :=
dpd_lane_SDC             := constraints/dpd_lane_func.sdc
dpd_lane_CLOCK_PERIOD_PS := 941

# FLOORPLAN
# The outline itself is solved with the top's (kauai_dpd.mk), since the lane's height follows from the 2:1 die.
dpd_lane_UTILIZATION  := 0.50
dpd_lane_LANE_MARGIN_X := 0.864
dpd_lane_LANE_MARGIN_Y := 1.08
dpd_lane_TAP_DISTANCE := 25

# PINS
# Core-side ports north, the lane clock, reset and codes south, all on M5 tracks.
dpd_lane_PIN_LAYER_V        := M5
dpd_lane_PIN_LAYER_H        := M4
dpd_lane_PIN_SPACING_TRACKS := 2
dpd_lane_PIN_DEPTH          := 0.192
dpd_lane_CONTROL_PIN_SPAN   := 0.4

# POWER GRID
dpd_lane_PDN_M5_PITCH := 5.4
dpd_lane_PDN_M6_PITCH := 5.4

# SCAN
dpd_lane_SCAN_IN          := scan_in[3:0]
dpd_lane_SCAN_OUT         := scan_out[3:0]
dpd_lane_SYNC_FIRST_STAGE := *stage1*
dpd_lane_SCAN_EN_BUFFER   := BUFx4_ASAP7_75t_L
dpd_lane_SCAN_PORT_BUFFER := BUFx4_ASAP7_75t_L

# PLACEMENT
dpd_lane_PLACE_DENSITY := 0.60
dpd_lane_CELL_PAD      := 1
dpd_lane_SETUP_MARGIN  := 0
dpd_lane_DPL_MAX_DISPLACEMENT := 27 27

# CHECKS
dpd_lane_UTILIZATION_TOLERANCE  := 0.015
dpd_lane_PLACED_UTILIZATION_MAX := 0.68
dpd_lane_MAX_ROUTING_LAYER      := M6
dpd_lane_SUPPLY_PIN_LAYER       := M6

# PICTURE
dpd_lane_PICTURE_UNITS := u_fifo=fifo u_capture=capture u_windows=windows corr=tables g_table=tables u_level=tables \
                          g_slot=slots dac_code=slots u_load=load
dpd_lane_PICTURE_SIZE  := 700 1600

# VIEW CHECK
# Inputs whose setup and hold arcs make handoff compares with its own session
dpd_lane_VIEW_PORTS := sym_in[0] sym_in[49] sym_valid cap_slot[0] cap_slot[4]

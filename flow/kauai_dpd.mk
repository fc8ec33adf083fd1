# SYNTHESIS
kauai_dpd_TOP             := kauai_dpd
kauai_dpd_RTL_FILES       := rtl/dpd_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
                             $(sort $(wildcard rtl/top/*.sv))
kauai_dpd_BLACKBOXES      := dpd_lane
kauai_dpd_SDC             := constraints/kauai_dpd_func.sdc
kauai_dpd_CLOCK_PERIOD_PS := 941

# OUTLINE
# The smallest 2:1 die that holds four lanes at their utilization, the channels, both strips and the
# SRAM tower. Sizes in um.
kauai_dpd_UTILIZATION      := 0.52
kauai_dpd_LANE_UTILIZATION := $(dpd_lane_UTILIZATION)
kauai_dpd_LANE_MARGIN_X    := $(dpd_lane_LANE_MARGIN_X)
kauai_dpd_LANE_MARGIN_Y    := $(dpd_lane_LANE_MARGIN_Y)
kauai_dpd_CHANNEL          := 8.0
kauai_dpd_NORTH_STRIP      := 10.0
kauai_dpd_SOUTH_STRIP      := 9.0
kauai_dpd_EAST_MARGIN      := 4.0
kauai_dpd_SRAM_HALO        := 2.0
kauai_dpd_SRAM_CHANNEL_MIN := 10.0

# FLOORPLAN
kauai_dpd_TOP_MARGIN_X  := 0.864
kauai_dpd_TOP_MARGIN_Y  := 1.08
kauai_dpd_LANE_MASTER   := dpd_lane
kauai_dpd_BLOCK_LEF     := $(BUILD)/dpd_lane/dpd_lane.lef
kauai_dpd_BLOCK_LIB     := $(BUILD)/dpd_lane/dpd_lane_CORNER.lib
kauai_dpd_TAP_DISTANCE  := 25

# PINS
kauai_dpd_PIN_LAYER_V        := M5
kauai_dpd_PIN_LAYER_H        := M4
kauai_dpd_PIN_SPACING_TRACKS := 2
kauai_dpd_PIN_DEPTH          := 0.192

# POWER GRID
# Each rail's M9 straps are 25 um apart, and every second one sits under a bump of that rail.
# M7 has the pitch of M6, because the SRAM tower draws most of the top's current through it.
kauai_dpd_PDN_M5_PITCH   := 5.4
kauai_dpd_PDN_M6_PITCH   := 5.4
kauai_dpd_PDN_SRAM_M5_PITCH := 1.08
kauai_dpd_PDN_M7_PITCH   := 5.4
kauai_dpd_PDN_M8_PITCH   := 12.5
kauai_dpd_PDN_M9_PITCH   := 25.0
kauai_dpd_PDN_M9_SPACING := 10.9
kauai_dpd_PDN_M9_OFFSET  := 5.0
kauai_dpd_BUMP_PITCH     := 50.0
kauai_dpd_BUMP_SIZE      := 16.0

# SCAN
kauai_dpd_SCAN_IN          := scan_in[19:16]
kauai_dpd_SCAN_OUT         := scan_out[19:16]
kauai_dpd_SYNC_FIRST_STAGE := *stage1*
kauai_dpd_SCAN_EN_BUFFER   := BUFx4_ASAP7_75t_L
kauai_dpd_SCAN_PORT_BUFFER := BUFx4_ASAP7_75t_L
# apb_clk has no common period with the other clocks, so its registers get the chain whose ports are timed on it.
kauai_dpd_SCAN_DEDICATED   := apb_clk=scan_in[19]

# PLACEMENT
kauai_dpd_PLACE_DENSITY := 0.60
kauai_dpd_CELL_PAD      := 1
kauai_dpd_SETUP_MARGIN  := 0
# Lane and SRAM inputs have no Liberty slew limit: they are held to the cells' 320 ps.
kauai_dpd_MACRO_PIN_SLEW := 320
# Half a lane across and half a lane high, in um
kauai_dpd_DPL_MAX_DISPLACEMENT := 40 80

# CHECKS
kauai_dpd_UTILIZATION_TOLERANCE  := 0.02
kauai_dpd_PLACED_UTILIZATION_MAX := 0.68
kauai_dpd_MAX_ROUTING_LAYER      := M7
kauai_dpd_CHANNEL_MAX            := 10.0

# PICTURE
kauai_dpd_PICTURE_UNITS := u_lms_engine=engine u_capture_ctrl=capture u_obs_capture=observe u_apb_regs=apb \
                           u_core_ctrl=control u_table_push=push
kauai_dpd_PICTURE_SIZE  := 1600 800

# VIEW CHECK
# Inputs whose setup and hold arcs make handoff compares with its own session, a few of each
# interface. The reset ports reach only their synchronizers, which have a path delay bound.
kauai_dpd_VIEW_PORTS := host_sym0[0] host_sym3[49] host_valid1 mon_data[0] mon_data[11] mon_valid \
                        apb_paddr[2] apb_pwdata[31] apb_psel apb_penable apb_pwrite

// Kauai-DPD top level with the four lane partitions, LMS adaptation and APB registers.
module kauai_dpd
  import dpd_pkg::*;
(
  // CORE CLOCK AND HOST
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [SYM_BITS-1:0]  host_sym0,
  input  logic [SYM_BITS-1:0]  host_sym1,
  input  logic [SYM_BITS-1:0]  host_sym2,
  input  logic [SYM_BITS-1:0]  host_sym3,
  input  logic                 host_valid0,
  input  logic                 host_valid1,
  input  logic                 host_valid2,
  input  logic                 host_valid3,

  // LANE CLOCKS AND DAC CODES
  input  logic                 lane_clk0,
  input  logic                 lane_clk1,
  input  logic                 lane_clk2,
  input  logic                 lane_clk3,
  input  logic                 lane_rst_n0,
  input  logic                 lane_rst_n1,
  input  logic                 lane_rst_n2,
  input  logic                 lane_rst_n3,
  output logic [CODE_BITS-1:0] dac_code0,
  output logic [CODE_BITS-1:0] dac_code1,
  output logic [CODE_BITS-1:0] dac_code2,
  output logic [CODE_BITS-1:0] dac_code3,

  // MONITOR
  input  logic                 obs_clk,
  input  logic                 obs_rst_n,
  input  logic [11:0]          mon_data,
  input  logic                 mon_valid,

  // APB3
  input  logic                 apb_clk,
  input  logic                 apb_rst_n,
  input  logic [11:0]          apb_paddr,
  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,

  // SCAN
  input  logic                 scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]          scan_in,    // top chains 19:16 are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]          scan_out
);

  assign scan_out[19:16] = '0;

  // RESETS
  logic core_rst_sync_n;
  logic obs_rst_sync_n;
  logic apb_rst_sync_n;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_obs_rst_sync (
    .clk       (obs_clk),
    .rst_n_in  (obs_rst_n),
    .rst_n_out (obs_rst_sync_n)
  );

  reset_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .rst_n_out (apb_rst_sync_n)
  );

  // LANES
  logic [4:0]       cap_slot;
  logic [3:0][13:0] cap_window;
  logic [3:0]       cap_valid;
  logic [3:0]       tload_req;
  logic [7:0]       tload_addr;
  logic [7:0]       tload_data;
  logic [3:0]       tload_ack;
  logic [3:0]       status_underflow;
  logic [3:0]       status_overflow;

  dpd_lane u_lane0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .sym_in           (host_sym0),
    .sym_valid        (host_valid0),
    .cap_slot         (cap_slot),
    .cap_window       (cap_window[0]),
    .cap_valid        (cap_valid[0]),
    .tload_req        (tload_req[0]),
    .tload_addr       (tload_addr),
    .tload_data       (tload_data),
    .tload_ack        (tload_ack[0]),
    .status_underflow (status_underflow[0]),
    .status_overflow  (status_overflow[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .lane_clk         (lane_clk0),
    .lane_rst_n       (lane_rst_n0),
    .dac_code         (dac_code0)
  );

  dpd_lane u_lane1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .sym_in           (host_sym1),
    .sym_valid        (host_valid1),
    .cap_slot         (cap_slot),
    .cap_window       (cap_window[1]),
    .cap_valid        (cap_valid[1]),
    .tload_req        (tload_req[1]),
    .tload_addr       (tload_addr),
    .tload_data       (tload_data),
    .tload_ack        (tload_ack[1]),
    .status_underflow (status_underflow[1]),
    .status_overflow  (status_overflow[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .lane_clk         (lane_clk1),
    .lane_rst_n       (lane_rst_n1),
    .dac_code         (dac_code1)
  );

  dpd_lane u_lane2 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .sym_in           (host_sym2),
    .sym_valid        (host_valid2),
    .cap_slot         (cap_slot),
    .cap_window       (cap_window[2]),
    .cap_valid        (cap_valid[2]),
    .tload_req        (tload_req[2]),
    .tload_addr       (tload_addr),
    .tload_data       (tload_data),
    .tload_ack        (tload_ack[2]),
    .status_underflow (status_underflow[2]),
    .status_overflow  (status_overflow[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .lane_clk         (lane_clk2),
    .lane_rst_n       (lane_rst_n2),
    .dac_code         (dac_code2)
  );

  dpd_lane u_lane3 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .sym_in           (host_sym3),
    .sym_valid        (host_valid3),
    .cap_slot         (cap_slot),
    .cap_window       (cap_window[3]),
    .cap_valid        (cap_valid[3]),
    .tload_req        (tload_req[3]),
    .tload_addr       (tload_addr),
    .tload_data       (tload_data),
    .tload_ack        (tload_ack[3]),
    .status_underflow (status_underflow[3]),
    .status_overflow  (status_overflow[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .lane_clk         (lane_clk3),
    .lane_rst_n       (lane_rst_n3),
    .dac_code         (dac_code3)
  );

  // LANE STATUS
  logic [3:0] underflow_sync;
  logic [3:0] tload_ack_sync;

  sync_2ff #(.WIDTH(4)) u_underflow_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (status_underflow),
    .q     (underflow_sync)
  );

  // An ack synchronizer that leaves reset high makes the first load after a
  // core reset wait for the lane's true ack level.
  sync_2ff #(.WIDTH(4), .RESET_VALUE(4'hf)) u_tload_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (tload_ack),
    .q     (tload_ack_sync)
  );

  // APB REGISTERS
  logic        cmd_req;
  logic [2:0]  cmd_op;
  logic [1:0]  cmd_lane;
  logic [3:0]  cmd_step;
  logic [4:0]  cmd_slot;
  logic [8:0]  cmd_offset;
  logic        cmd_phase;
  logic [7:0]  cmd_load_addr;
  logic [7:0]  cmd_load_data;
  logic        cmd_ack;
  logic        cmd_error;
  logic        core_busy;
  logic        core_ready;
  logic        acc_req;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_write;
  logic [1:0]  acc_seg;
  logic        acc_ack;
  logic [31:0] acc_rdata;

  apb_regs u_apb_regs (
    .clk           (apb_clk),
    .rst_n         (apb_rst_sync_n),
    .paddr         (apb_paddr),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .cmd_req       (cmd_req),
    .cmd_op        (cmd_op),
    .cmd_lane      (cmd_lane),
    .cmd_step      (cmd_step),
    .cmd_slot      (cmd_slot),
    .cmd_offset    (cmd_offset),
    .cmd_phase     (cmd_phase),
    .cmd_load_addr (cmd_load_addr),
    .cmd_load_data (cmd_load_data),
    .cmd_ack       (cmd_ack),
    .cmd_error     (cmd_error),
    .core_busy     (core_busy),
    .core_ready    (core_ready),
    .acc_req       (acc_req),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_write     (acc_write),
    .acc_seg       (acc_seg),
    .acc_ack       (acc_ack),
    .acc_rdata     (acc_rdata)
  );

  // CORE CONTROL
  logic [1:0]       lane;
  logic [3:0]       step;
  logic [8:0]       align_offset;
  logic             cap_phase;
  logic [7:0]       load_addr;
  logic [7:0]       load_data;
  logic             capture_start;
  logic             capture_running;
  logic             capture_failed;
  logic             batch_start;
  logic             batch_running;
  logic             push_start;
  logic             load_start;
  logic             push_running;
  logic             capture_write;
  logic [7:0]       capture_addr;
  logic [31:0]      capture_data;
  logic             record_read;
  logic [7:0]       record_addr;
  logic             cap_ram_enable;
  logic             cap_ram_write;
  logic [7:0]       cap_ram_addr;
  logic [31:0]      cap_ram_wdata;
  logic [31:0]      cap_ram_rdata;
  logic             sample_read;
  logic [6:0]       sample_addr;
  logic             obs_ram_read;
  logic [6:0]       obs_ram_addr;
  logic [63:0]      obs_ram_rdata;
  logic             engine_read;
  logic [5:0]       engine_read_addr;
  logic             engine_write;
  logic [5:0]       engine_write_addr;
  logic [1:0]       engine_write_seg_next;
  logic [19:0]      engine_write_data;
  logic             push_read;
  logic [5:0]       push_read_addr;
  logic [3:0]       table_read_enable;
  logic [5:0]       table_read_addr;
  logic [3:0][59:0] table_read_data;
  logic [59:0]      table_data;
  logic [3:0]       table_write_enable;
  logic [5:0]       table_write_addr;
  logic [19:0]      table_write_data;
  logic [2:0]       table_write_fields;
  logic             cap_ram_open;
  logic             obs_read_open;
  logic [3:0]       table_read_open;
  logic [3:0]       table_write_open;

  core_ctrl u_core_ctrl (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cmd_req            (cmd_req),
    .cmd_op             (cmd_op),
    .cmd_lane           (cmd_lane),
    .cmd_step           (cmd_step),
    .cmd_slot           (cmd_slot),
    .cmd_offset         (cmd_offset),
    .cmd_phase          (cmd_phase),
    .cmd_load_addr      (cmd_load_addr),
    .cmd_load_data      (cmd_load_data),
    .cmd_ack            (cmd_ack),
    .cmd_error          (cmd_error),
    .core_busy          (core_busy),
    .core_ready         (core_ready),
    .acc_req            (acc_req),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_write          (acc_write),
    .acc_seg            (acc_seg),
    .acc_ack            (acc_ack),
    .acc_rdata          (acc_rdata),
    .lane               (lane),
    .step               (step),
    .align_offset       (align_offset),
    .cap_phase          (cap_phase),
    .cap_slot           (cap_slot),
    .load_addr          (load_addr),
    .load_data          (load_data),
    .capture_start      (capture_start),
    .capture_running    (capture_running),
    .capture_failed     (capture_failed),
    .batch_start        (batch_start),
    .batch_running      (batch_running),
    .push_start         (push_start),
    .load_start         (load_start),
    .push_running       (push_running),
    .underflow          (underflow_sync),
    .overflow           (status_overflow),
    .capture_write      (capture_write),
    .capture_addr       (capture_addr),
    .capture_data       (capture_data),
    .record_read        (record_read),
    .record_addr        (record_addr),
    .cap_ram_enable     (cap_ram_enable),
    .cap_ram_write      (cap_ram_write),
    .cap_ram_addr       (cap_ram_addr),
    .cap_ram_wdata      (cap_ram_wdata),
    .cap_ram_rdata      (cap_ram_rdata),
    .sample_read        (sample_read),
    .sample_addr        (sample_addr),
    .obs_ram_read       (obs_ram_read),
    .obs_ram_addr       (obs_ram_addr),
    .obs_ram_rdata      (obs_ram_rdata),
    .engine_read        (engine_read),
    .engine_read_addr   (engine_read_addr),
    .engine_write       (engine_write),
    .engine_write_addr  (engine_write_addr),
    .engine_write_seg_next (engine_write_seg_next),
    .engine_write_data  (engine_write_data),
    .push_read          (push_read),
    .push_read_addr     (push_read_addr),
    .table_read_enable  (table_read_enable),
    .table_read_addr    (table_read_addr),
    .table_read_data    (table_read_data),
    .table_data         (table_data),
    .table_write_enable (table_write_enable),
    .table_write_addr   (table_write_addr),
    .table_write_data   (table_write_data),
    .table_write_fields (table_write_fields),
    .cap_ram_open       (cap_ram_open),
    .obs_read_open      (obs_read_open),
    .table_read_open    (table_read_open),
    .table_write_open   (table_write_open)
  );

  // CAPTURE
  logic       align_marker;
  logic       cap_arm;
  logic [5:0] cap_start;
  logic       obs_aligned;
  logic       obs_done;

  capture_ctrl u_capture_ctrl (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .start        (capture_start),
    .lane         (lane),
    .cap_phase    (cap_phase),
    .running      (capture_running),
    .failed       (capture_failed),
    .cap_window   (cap_window),
    .cap_valid    (cap_valid),
    .align_marker (align_marker),
    .cap_arm      (cap_arm),
    .cap_start    (cap_start),
    .obs_aligned  (obs_aligned),
    .obs_done     (obs_done),
    .ram_write    (capture_write),
    .ram_addr     (capture_addr),
    .ram_data     (capture_data)
  );

  logic        obs_write;
  logic        obs_write_open;
  logic [6:0]  obs_write_addr;
  logic [1:0]  obs_write_slot;
  logic [15:0] obs_write_data;

  obs_capture u_obs_capture (
    .clk          (obs_clk),
    .rst_n        (obs_rst_sync_n),
    .mon_data     (mon_data),
    .mon_valid    (mon_valid),
    .core_ready   (core_ready),
    .align_marker (align_marker),
    .cap_arm      (cap_arm),
    .cap_start    (cap_start),
    .aligned      (obs_aligned),
    .done         (obs_done),
    .ram_write    (obs_write),
    .ram_open     (obs_write_open),
    .ram_addr     (obs_write_addr),
    .ram_slot     (obs_write_slot),
    .ram_data     (obs_write_data)
  );

  // LMS ENGINE
  lms_engine u_lms_engine (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .start            (batch_start),
    .step             (step),
    .align_offset     (align_offset),
    .running          (batch_running),
    .record_read      (record_read),
    .record_addr      (record_addr),
    .record_data      (cap_ram_rdata),
    .sample_read      (sample_read),
    .sample_addr      (sample_addr),
    .sample_data      (obs_ram_rdata),
    .table_read       (engine_read),
    .table_read_addr  (engine_read_addr),
    .table_read_data  (table_data),
    .table_write      (engine_write),
    .table_write_addr (engine_write_addr),
    .table_write_seg_next (engine_write_seg_next),
    .table_write_data (engine_write_data)
  );

  // TABLE PUSH
  table_push u_table_push (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .start_push      (push_start),
    .start_load      (load_start),
    .lane            (lane),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .running         (push_running),
    .table_read      (push_read),
    .table_read_addr (push_read_addr),
    .table_read_data (table_data),
    .tload_req       (tload_req),
    .tload_addr      (tload_addr),
    .tload_data      (tload_data),
    .tload_ack       (tload_ack_sync)
  );

  // SRAMS
  capture_ram u_capture_ram (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .open       (cap_ram_open),
    .enable     (cap_ram_enable),
    .write      (cap_ram_write),
    .addr       (cap_ram_addr),
    .write_data (cap_ram_wdata),
    .read_data  (cap_ram_rdata)
  );

  obs_ram u_obs_ram (
    .scan_en      (scan_en),
    .write_clk    (obs_clk),
    .write_rst_n  (obs_rst_sync_n),
    .write_open   (obs_write_open),
    .write_enable (obs_write),
    .write_addr   (obs_write_addr),
    .write_slot   (obs_write_slot),
    .write_data   (obs_write_data),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_sync_n),
    .read_open    (obs_read_open),
    .read_enable  (obs_ram_read),
    .read_addr    (obs_ram_addr),
    .read_data    (obs_ram_rdata)
  );

  master_table_ram u_master_table_ram (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .read_open    (table_read_open),
    .write_open   (table_write_open),
    .read_enable  (table_read_enable),
    .read_addr    (table_read_addr),
    .read_data    (table_read_data),
    .write_enable (table_write_enable),
    .write_addr   (table_write_addr),
    .write_data   (table_write_data),
    .write_fields (table_write_fields)
  );

endmodule

// Core-side command and register-access controller with the lane flags and SRAM port selection.
module core_ctrl
  import dpd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // COMMAND CHANNEL
  input  logic             cmd_req,          // apb_clk
  input  logic [2:0]       cmd_op,           // held while cmd_req is high
  input  logic [1:0]       cmd_lane,
  input  logic [3:0]       cmd_step,
  input  logic [4:0]       cmd_slot,
  input  logic [8:0]       cmd_offset,
  input  logic             cmd_phase,
  input  logic [7:0]       cmd_load_addr,
  input  logic [7:0]       cmd_load_data,
  output logic             cmd_ack,
  output logic             cmd_error,
  output logic             core_busy,
  output logic             core_ready,

  // ACCESS CHANNEL
  input  logic             acc_req,          // apb_clk
  input  logic [9:0]       acc_addr,         // byte address 11:2, held while acc_req is high
  input  logic [31:0]      acc_wdata,
  input  logic             acc_write,
  input  logic [1:0]       acc_seg,
  output logic             acc_ack,
  output logic [31:0]      acc_rdata,

  // COMMAND ARGUMENTS
  output logic [1:0]       lane,
  output logic [3:0]       step,
  output logic [8:0]       align_offset,
  output logic             cap_phase,
  output logic [4:0]       cap_slot,
  output logic [7:0]       load_addr,
  output logic [7:0]       load_data,

  // UNITS
  output logic             capture_start,
  input  logic             capture_running,
  input  logic             capture_failed,
  output logic             batch_start,
  input  logic             batch_running,
  output logic             push_start,
  output logic             load_start,
  input  logic             push_running,

  // LANE STATUS
  input  logic [3:0]       underflow,        // synchronized levels
  input  logic [3:0]       overflow,         // pulses

  // CAPTURE SRAM
  input  logic             capture_write,
  input  logic [7:0]       capture_addr,
  input  logic [31:0]      capture_data,
  input  logic             record_read,
  input  logic [7:0]       record_addr,
  output logic             cap_ram_enable,
  output logic             cap_ram_write,
  output logic [7:0]       cap_ram_addr,
  output logic [31:0]      cap_ram_wdata,
  input  logic [31:0]      cap_ram_rdata,

  // OBS SRAM READ PORT
  input  logic             sample_read,
  input  logic [6:0]       sample_addr,
  output logic             obs_ram_read,
  output logic [6:0]       obs_ram_addr,
  input  logic [63:0]      obs_ram_rdata,

  // MASTER TABLES
  input  logic             engine_read,
  input  logic [5:0]       engine_read_addr,
  input  logic             engine_write,
  input  logic [5:0]       engine_write_addr,
  input  logic [1:0]       engine_write_seg_next,
  input  logic [19:0]      engine_write_data,
  input  logic             push_read,
  input  logic [5:0]       push_read_addr,
  output logic [3:0]       table_read_enable,
  output logic [5:0]       table_read_addr,
  input  logic [3:0][59:0] table_read_data,
  output logic [59:0]      table_data,       // lane in use
  output logic [3:0]       table_write_enable,
  output logic [5:0]       table_write_addr,
  output logic [19:0]      table_write_data,
  output logic [2:0]       table_write_fields,

  // SRAM CLOCK GATE WINDOWS
  output logic             cap_ram_open,
  output logic             obs_read_open,
  output logic [3:0]       table_read_open,
  output logic [3:0]       table_write_open
);

  localparam logic [2:0] OP_CAPTURE = 3'd1;
  localparam logic [2:0] OP_BATCH = 3'd2;
  localparam logic [2:0] OP_PUSH = 3'd3;
  localparam logic [2:0] OP_LOAD = 3'd4;

  localparam logic [1:0] AREA_FLAGS = 2'd0;
  localparam logic [1:0] AREA_CAPTURE = 2'd1;
  localparam logic [1:0] AREA_OBS = 2'd2;
  localparam logic [1:0] AREA_MASTER = 2'd3;

  typedef enum logic [1:0] {
    CMD_IDLE,
    CMD_LAUNCH,
    CMD_RUN,
    CMD_ACK
  } cmd_state_t;

  typedef enum logic [2:0] {
    ACC_IDLE,
    ACC_START,
    ACC_ISSUE,
    ACC_FETCH,
    ACC_ACK
  } acc_state_t;

  // APB REQUESTS
  // Both synchronizers leave reset high. A channel then arms only after a
  // true low of its request and never replays one from before the reset.
  logic cmd_req_sync;
  logic acc_req_sync;

  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b11)) u_apb_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({cmd_req, acc_req}),
    .q     ({cmd_req_sync, acc_req_sync})
  );

  // MASTER CLEAR
  // Every master entry is cleared after a core reset before the core reports
  // ready, because the tables have no reset of their own.
  logic       clearing;
  logic [5:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      core_ready <= 1'b0;
    end else if (clearing) begin
      clear_index <= clear_index + 6'd1;
      if (clear_index == 6'd63) begin
        clearing <= 1'b0;
        core_ready <= 1'b1;
      end
    end
  end

  // COMMANDS
  cmd_state_t cmd_state;
  logic       command_active;
  logic       command_start;
  logic       command_end;
  logic       cmd_armed;
  logic [2:0] op;
  logic       unit_running;
  logic       command_done;
  logic       capture_error;

  // The SRAM ports select on core_busy, which is high exactly while a command is
  // active. A decode of cmd_state there put the state flops ahead of every port mux.
  assign command_active = core_busy;
  assign command_start = cmd_state == CMD_IDLE && core_ready && cmd_armed && cmd_req_sync;
  assign command_end = cmd_state == CMD_ACK && !cmd_req_sync;
  assign unit_running = capture_running || batch_running || push_running;
  assign command_done = cmd_state == CMD_RUN && !unit_running;
  assign capture_error = command_done && op == OP_CAPTURE && capture_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_state <= CMD_IDLE;
      cmd_armed <= 1'b0;
      cmd_ack <= 1'b0;
      cmd_error <= 1'b0;
      core_busy <= 1'b0;
      op <= '0;
      lane <= '0;
      step <= 4'd8;
      align_offset <= '0;
      cap_phase <= 1'b0;
      cap_slot <= 5'd12;
      load_addr <= '0;
      load_data <= '0;
    end else begin
      if (!cmd_req_sync) begin
        cmd_armed <= 1'b1;
      end
      case (cmd_state)
        CMD_IDLE: begin
          if (command_start) begin
            op <= cmd_op;
            lane <= cmd_lane;
            step <= cmd_step;
            align_offset <= cmd_offset;
            cap_phase <= cmd_phase;
            cap_slot <= cmd_slot;
            load_addr <= cmd_load_addr;
            load_data <= cmd_load_data;
            core_busy <= 1'b1;
            cmd_state <= CMD_LAUNCH;
          end
        end
        CMD_LAUNCH: begin
          cmd_state <= CMD_RUN;
        end
        CMD_RUN: begin
          if (command_done) begin
            cmd_ack <= 1'b1;
            cmd_error <= capture_error;
            cmd_state <= CMD_ACK;
          end
        end
        CMD_ACK: begin
          if (command_end) begin
            cmd_ack <= 1'b0;
            cmd_error <= 1'b0;
            core_busy <= 1'b0;
            cmd_state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  assign capture_start = cmd_state == CMD_LAUNCH && op == OP_CAPTURE;
  assign batch_start = cmd_state == CMD_LAUNCH && op == OP_BATCH;
  assign push_start = cmd_state == CMD_LAUNCH && op == OP_PUSH;
  assign load_start = cmd_state == CMD_LAUNCH && op == OP_LOAD;

  // REGISTER ACCESSES
  acc_state_t  acc_state;
  logic        acc_armed;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic [1:0]  access_seg;
  logic [1:0]  area;
  logic [1:0]  access_lane;
  logic        port_enable;
  logic        flags_access;
  logic        access_accept;

  assign access_accept = acc_state == ACC_IDLE && core_ready && acc_armed && acc_req_sync;
  assign area = access_addr[9:8];
  assign access_lane = access_addr[7:6];
  assign flags_access = acc_state == ACC_START && area == AREA_FLAGS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_state <= ACC_IDLE;
      acc_armed <= 1'b0;
      acc_ack <= 1'b0;
      port_enable <= 1'b0;
    end else begin
      if (!acc_req_sync) begin
        acc_armed <= 1'b1;
      end
      port_enable <= 1'b0;
      case (acc_state)
        ACC_IDLE: begin
          if (access_accept) begin
            acc_state <= ACC_START;
          end
        end
        ACC_START: begin
          if (area == AREA_FLAGS) begin
            acc_ack <= 1'b1;
            acc_state <= ACC_ACK;
          end else begin
            port_enable <= 1'b1;
            acc_state <= ACC_ISSUE;
          end
        end
        ACC_ISSUE: begin
          acc_state <= ACC_FETCH;
        end
        ACC_FETCH: begin
          acc_ack <= 1'b1;
          acc_state <= ACC_ACK;
        end
        ACC_ACK: begin
          if (!acc_req_sync) begin
            acc_ack <= 1'b0;
            acc_state <= ACC_IDLE;
          end
        end
        default: begin
          acc_state <= ACC_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_accept) begin
      access_addr <= acc_addr;
      access_wdata <= acc_wdata;
      access_write <= acc_write;
      access_seg <= acc_seg;
    end
  end

  // FLAGS
  // A flag raised in the same cycle as its clear stays set.
  logic [8:0] flags;
  logic [3:0] underflow_prev;
  logic [8:0] flags_set;
  logic [8:0] flags_clear;

  assign flags_set = {capture_error, overflow, underflow & ~underflow_prev};
  assign flags_clear = flags_access && access_write ? access_wdata[8:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
      underflow_prev <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
      underflow_prev <= underflow;
    end
  end

  // read data
  logic [19:0] field;

  always_comb begin
    case (access_seg)
      2'd0: field = table_data[19:0];
      2'd1: field = table_data[39:20];
      default: field = table_data[59:40];
    endcase
  end

  always_ff @(posedge clk) begin
    if (flags_access) begin
      acc_rdata <= access_write ? '0 : {23'b0, flags};
    end else if (acc_state == ACC_FETCH) begin
      if (access_write) begin
        acc_rdata <= '0;
      end else if (area == AREA_CAPTURE) begin
        acc_rdata <= cap_ram_rdata;
      end else if (area == AREA_OBS) begin
        acc_rdata <= access_addr[0] ? obs_ram_rdata[63:32] : obs_ram_rdata[31:0];
      end else begin
        acc_rdata <= 32'($signed(field));
      end
    end
  end

  // SRAM PORT OWNERS
  logic access_capture;
  logic access_obs;
  logic access_master;

  assign access_capture = port_enable && area == AREA_CAPTURE;
  assign access_obs = port_enable && area == AREA_OBS;
  assign access_master = port_enable && area == AREA_MASTER;

  // capture SRAM
  always_comb begin
    if (command_active && op == OP_CAPTURE) begin
      cap_ram_enable = capture_write;
      cap_ram_write = 1'b1;
      cap_ram_addr = capture_addr;
    end else if (command_active && op == OP_BATCH) begin
      cap_ram_enable = record_read;
      cap_ram_write = 1'b0;
      cap_ram_addr = record_addr;
    end else begin
      cap_ram_enable = access_capture;
      cap_ram_write = access_write;
      cap_ram_addr = access_addr[7:0];
    end
  end

  assign cap_ram_wdata = command_active ? capture_data : access_wdata;

  // obs SRAM
  assign obs_ram_read = command_active ? sample_read : access_obs && !access_write;
  assign obs_ram_addr = command_active ? sample_addr : access_addr[7:1];

  // master tables
  // The lane in use is registered with the command and access state that select it, so
  // that the table read mux and the write enables start from one flop.
  logic [1:0] table_lane;
  logic [3:0] lane_select;

  always_ff @(posedge clk) begin
    if (rst_n && command_start) begin
      table_lane <= cmd_lane;
    end else if (!rst_n || !command_active || command_end) begin
      table_lane <= access_accept ? acc_addr[7:6] : access_lane;
    end
  end

  assign lane_select = 4'b0001 << table_lane;
  assign table_data = table_read_data[table_lane];

  always_comb begin
    if (command_active && op == OP_BATCH) begin
      table_read_enable = engine_read ? lane_select : 4'b0000;
      table_read_addr = engine_read_addr;
    end else if (command_active) begin
      table_read_enable = push_read ? lane_select : 4'b0000;
      table_read_addr = push_read_addr;
    end else begin
      table_read_enable = access_master && !access_write ? lane_select : 4'b0000;
      table_read_addr = access_addr[5:0];
    end
  end

  always_comb begin
    if (clearing) begin
      table_write_enable = 4'b1111;
      table_write_addr = clear_index;
      table_write_data = '0;
    end else if (command_active) begin
      table_write_enable = engine_write ? lane_select : 4'b0000;
      table_write_addr = engine_write_addr;
      table_write_data = engine_write_data;
    end else begin
      table_write_enable = access_master && access_write ? lane_select : 4'b0000;
      table_write_addr = access_addr[5:0];
      table_write_data = access_wdata[19:0];
    end
  end

  // write field mask
  // Each field bit fans out to 80 mask pins over the four tables, so the mask is decoded a
  // cycle ahead, from the next clear, command and access state, into a register of its own.
  logic       clearing_next;
  logic       busy_next;
  logic [1:0] access_seg_next;

  assign clearing_next = !rst_n || clearing && clear_index != 6'd63;
  assign busy_next = rst_n && (core_busy ? !command_end : command_start);
  assign access_seg_next = access_accept ? acc_seg : access_seg;

  always_ff @(posedge clk) begin
    if (clearing_next) begin
      table_write_fields <= 3'b111;
    end else if (busy_next) begin
      table_write_fields <= 3'b001 << engine_write_seg_next;
    end else begin
      table_write_fields <= 3'b001 << access_seg_next;
    end
  end

  // SRAM CLOCK GATES
  // A window opens a gate from the cycle before an SRAM's first access to the cycle after
  // its last one, for a whole command, the master clear or one indirect access. The SRAMs'
  // own enables still pick the access cycles.
  logic access_window;

  assign access_window = acc_state == ACC_START || acc_state == ACC_ISSUE;
  assign cap_ram_open = command_active && (op == OP_CAPTURE || op == OP_BATCH) || access_window && area == AREA_CAPTURE;
  assign obs_read_open = command_active && op == OP_BATCH || access_window && area == AREA_OBS && !access_write;

  for (genvar index = 0; index < 4; index++) begin : g_table_open
    logic command_lane;
    logic access_table;

    assign command_lane = command_active && lane == 2'(index);
    assign access_table = access_window && area == AREA_MASTER && access_lane == 2'(index);
    assign table_read_open[index] = command_lane && (op == OP_BATCH || op == OP_PUSH) || access_table && !access_write;
    assign table_write_open[index] = clearing || command_lane && op == OP_BATCH || access_table && access_write;
  end

endmodule
